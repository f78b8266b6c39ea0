Runs 065 to 073: power and tree trials on the low-power layout
===============================================================

Run 062 left three targets of the low-power revision missed: logic power
(48.60 mW against 44.01 mW), mean core arrival (2.677 ns against 2.149 ns)
and spread (0.423 ns against 0.356 ns). These nine runs each change one
step of the released flow of commit ``b3ec776`` and go to GDS, and the
sign-off command judges power, slack and clocks with an output folder of
its own. ``make lp-trial-NAME`` repeats one (``lp/trial.sh`` makes the
change on copies of the committed stage scripts), and it rebuilt all nine
layouts byte for byte. No trial is adopted; the operand hold of run
074 (its own record) is the one that moved power.

Where the logic power goes
--------------------------

``make lp-power-by-unit`` splits run 062's power table by class and by
unit. Synthesis flattens the design, so a gate or repeater counts for the
unit whose registers most of its loads reach.

==============================  ===========  ===========
Class (mW)                      Third (053)  Low-power (062)
==============================  ===========  ===========
Repeaters from timing repair    14.60        14.14
Other gates                     13.24        13.94
Registers                       14.66        11.45
Clock network and gates         9.28         9.06
==============================  ===========  ===========

===============================  ==========  =========  ========
Unit, low-power (062), mW        Gates       Registers  Total
===============================  ==========  =========  ========
Weight estimator, lanes          8.93        2.43       11.36
Weight estimator, rest           3.16        1.62       4.79
DFE, tap pairs                   3.64        0.52       4.16
DFE, rest                        2.34        1.65       3.99
Finger engine                    1.82        1.10       2.92
Output ports                     2.60                   2.60
Transmit pipe                    1.60        0.64       2.24
Weight estimator, fingers        1.54        0.69       2.23
===============================  ==========  =========  ========

Switching power is 25.5 mW of the 48.6 mW, and most of it charges data
wires: the datapath registers change on about a quarter of the edges
(``lane_y_ontime`` 0.27, ``w_i`` 0.24 a bit and cycle, the transmit pipe
0.5), so gating does not reach it. The repeaters carry a wire's charge
rather than add one, which the trials below confirm.

Trials
------

Logic power is ``power_mw`` less ``macro_power_mw``; arrival and skew are
sign-off's (midpoint of early and late, ss).

=====  ==========  ==================================  ========  =======  =======  ======  =======
Run    Trial       Change                              Logic mW  Setup    Hold     Mean    Skew
                                                                 ns       ns       ns      ns
=====  ==========  ==================================  ========  =======  =======  ======  =======
062    released                                        48.60     +0.461   +0.074   2.677   0.423
065    recover     power recovery after the tree and   48.26     +0.156   +0.082   2.679   0.433
                   global routing repairs
066    keep0       placement keeps none of its own     49.13     +0.498   +0.026   2.743   0.501
                   repair
067    keep02      placement keeps its later repair    48.96     +0.588   +0.036   2.843   0.549
                   alone
068    density70   placement density 0.70 (0.55)       47.99     +0.457   +0.039   2.953   0.486
069    density80   placement density 0.80             48.06     +0.222   +0.066   4.437   0.719
070    workload    placement and repair priced by      48.26     +0.554   +0.081   3.376   0.501
                   the workload's port activity
071    maxskew     tree with a bound of 0.2 ns on      51.09     +0.782   +0.075   3.489   0.374
                   all skew
072    bigcells    tree of ``clkbuf_8`` and            49.29     +0.421   +0.089   3.635   0.477
                   ``clkbuf_16`` only
073    ndrall      double rule on every level above    48.65     +0.609   +0.077   2.699   0.463
                   the leaves (3 in 062)
=====  ==========  ==================================  ========  =======  =======  ======  =======

Power (065 to 070)
~~~~~~~~~~~~~~~~~~

- Power recovery (065) changed no cell: its table shows no removal and no
  resizing at any slack. The repair calls around it took setup to +0.156 ns.
- The placer's own repair (066, 067) adds 22% of cell area in repeaters in
  its first pass. Without it, repair after the tree put back 8,362 of the
  15,059 repeaters, and the drivers took the wires' load: switching in the
  other gates rose from 6.4 to 11.1 mW, and logic power by 0.5 mW.
- Denser placement (068, 069) shortened the data wires and saved 0.6 mW at
  0.70, but the mean arrival rose by 0.28 ns. At 0.80 it rose by 1.8 ns,
  and the layout failed the sign-off clocks check on port skew (0.534 ns
  against at most 0.5 ns, four of 263 port registers over).
- Pricing by the workload (070) uses the layout tool's power test on a VCD
  of the bench's workload run (``lp/power_test/rdfe_vcd.sv``, the tool's
  commands in ``tools/lp_power_test.tcl``) at one percent of area for one
  percent of power. It saved 0.3 mW, and the mean arrival rose by 0.7 ns.

Run 061 showed that a change of 5 nm in the pin shapes moves logic power by
1.5 mW, so all of these lie within the layout's own scatter. A cut of
4.6 mW more would have to come from less switching in the datapath, an RTL
change with its own proof.

Tree (071 to 073)
~~~~~~~~~~~~~~~~~

- A bound of 0.2 ns on all skew (071) brought the spread to 0.374 ns, the
  nearest to the target, but the mean arrival rose by 0.81 ns and the
  clock network took 1.8 mW more.
- Large cells alone (072) gave 0.96 ns more mean arrival and 0.7 mW more
  clock power.
- The double rule on every level above the leaves (073) left the mean
  arrival within 0.02 ns, so the upper levels' wire resistance does not
  set the insertion.

With the trials of run record 054 (the planned trunk, the tree built level
by level, the layout tool's power settings), each missed target has had at
least three distinct attempts. The targets stay open in ``signoff/pending``.
