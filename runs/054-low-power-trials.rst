Runs 054 to 061: low-power layouts and the trials behind them
=============================================================

Each run is a full layout of the low-power revision from the gated netlist
(114 inferred gates, 1,410 registers), judged by the sign-off command with
``--only`` and an output folder of its own. The layout tool ran the whole
flow in three minutes or less, so the trials went to routing; the tree
trials of the end of this record were judged at the clock-tree stage on
the placement estimate.

======  ========================================  =========  ==========  ========  ========
Run     Layout                                    Logic mW   Mean        Skew ns   Setup ns
                                                             arrival ns
======  ========================================  =========  ==========  ========  ========
053     third revision (baseline)                 51.78      2.449       0.356     +0.034
054     builder's tree, clusters of 30 within     48.38      2.661       0.446     +0.396
        200 um, trunk rule on three levels
055     tree built level by level, gate copies,   52.47      2.794       0.649     +0.252
        power recovery
056     054 with ``spend_slack``                  47.52
057     054 with ``area_per_power 1``             48.48
058     056 without timed placement               48.48
059     056 with ``area_per_period 0.5``          49.62
060     056, whole run                            47.52      3.046       0.484     +0.202
061     056 with the pins copied exactly          49.07      2.959       0.448     +0.232
======  ========================================  =========  ==========  ========  ========

Mean arrival and skew are sign-off's figures of ``core_clk`` at ss
(midpoint of early and late). Blank cells were not measured: those runs
judged power alone.

Gating (054)
------------

The gates took the register power from 14.63 to 11.37 mW. Clock-network
power fell from 9.29 to 9.12 mW, and the combinational part stayed at
27.9 mW. The repeaters that timing repair puts on data nets carry 14.4 mW
of the logic's 48.4 mW; traced back to their drivers, the transmit pipe
alone, whose data cross the die, takes 1.9 mW of it.

Tree built by plan (055)
------------------------

A script of our own built the core tree from the leaves up: ungated
registers in groups of 24 within 150 um under ``clkbuf_8`` leaves, each
gate copied once per group of its registers and placed beside it, an RTL
gate that feeds inferred gates fed through inverters two levels higher,
and ``clkinv_16`` levels above up to one root beside ``clk``, with the
trunk rule on the upper levels. Each leaf buffer was then sized to the mean
arrival of the gated registers. The 453 gate copies and the heavy upper
levels cost 4.1 mW of clock power, each upper level took 0.45 to 0.5 ns at
ss, and 21 trunk inputs broke the 0.5 ns slew limit. The tree was withdrawn
(commit ``a9f6db6``).

Layout settings (056 to 061)
----------------------------

The layout tool's settings that give slack to area and power changed
logic power by -0.86 to +1.24 mW. Placement without timing drive cut the
placer's repeaters from 17,212 to 6,176, yet repair put buffers back and
power did not fall. Run 061 repeated run 060's settings with pin shapes
that differ by 5 nm and gave 1.55 mW more, so the settings' gains are
within what a small change of the layout moves. With ``spend_slack`` the
tree builder also chose smaller cells, and the mean arrival rose by 0.30
to 0.39 ns. The settings were withdrawn (commit ``b13f9ed``).

Run 060, the first whole sign-off, failed the frozen check on 251 pins:
the pin placer rounds a shape of 0.485 um to 0.49 um. The pins are now
copied to the database exactly (commit ``53f39c5``), and the check passes.

Trunk trials at the clock-tree stage
------------------------------------

All on the placement of run 054: late register arrivals at ss on the
placement estimate, in ns.

====================================================  ======  ======
Trial                                                 Mean    Spread
====================================================  ======  ======
Builder from ``clk`` (stock settings)                 3.017   0.138
Builder, clusters of 30 within 200 um (as run 054)    2.738   0.255
Trunk to five taps, large gated nets built first      3.963   2.466
Trunk to five taps, taps and gated nets in one call   4.360   4.528
Trunk to nine taps grouped by place, one call         4.416   3.490
The same, every gated net built first                 4.061   1.289
Tree by plan (as run 055), leaves sized               2.712   0.639
Gate copies and leaves by plan, builder above them    2.867   0.360
Gate copies by plan, builder for the rest             3.491   0.375
====================================================  ======  ======

With the taps' nets handed to it, the builder takes the registers behind
each gate as the tap's own sinks, and a tap whose gated registers are
spread over the die got a deep tree with up to 2.9 ns of slew at a
register. The clock pin's trunk alone, a ``clkbuf_16`` driving five taps
500 um away, took 0.59 ns, and each tap 0.54 ns.
