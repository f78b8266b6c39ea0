Run 084: the compact derivative's trials at 62% and 65%
=======================================================

``make compact-trials`` lays out the low-power revision's synthesized
netlist (43,944 cells, 149 clock gates) in a 2:1 die sized from a given
starting utilization, with the base's core margins and the base's pins
spread over the shorter edges in the same order. Each trial runs the scan,
placement and clock-tree stages of the low-power revision (scan flops, the
149 gates, 5% OCV and 0.375 ns of uncertainty at 12.019 ns), then global
route with the routing stage's reserve and repair (``compact/groute.tcl``).
``fast/classes.tcl`` reads slack by path class at placement and after the
tree, and ``compact/congestion_map.py`` draws the router's usage of each
gcell. All figures are from the scripts of commit ``86c9454``.

Outlines
--------

==========================  ==================  ==================  ==================
Figure                      62%, plan's field   65%, plan's field   62%, as built
==========================  ==================  ==================  ==================
Die                         2535.06 x 1267.52   2475.26 x 1237.60   2535.06 x 1267.52
Die area                    3,213,239 um²       3,063,382 um²       3,213,239 um²
Core                        2514.82 x 1245.76   2455.02 x 1215.84   2514.82 x 1245.76
Edge gaps, channels         39.10, 60.00 um     39.10, 60.00 um     20.24, 45.00 um
Central gap                 397.50 um           337.70 um           465.22 um
Band                        354.60 um           320.10 um           354.60 um
Strips, south and north     47.82, 48.34 um     47.82, 52.92 um     47.82, 48.34 um
Rows outside the halos      1.451 mm²           1.298 mm²           1.452 mm²
Cells and taps on the rows  40.5%               45.9%               41.0%
... in the band             45.7%               53.0%               44.4%
... in the central gap      52.7%               55.3%               48.2%
... in the strips           17.1%, 17.4%        33.8%, 20.5%        22.5%, 20.2%
==========================  ==================  ==================  ==================

The cells at placement take 0.563 to 0.574 mm² with scan flops, repair
buffers and spares, against 0.413 mm² in the netlist. Both starting
figures keep the base's 46% rule of thumb for the final fill: the 62% die
routes at 68.4% (run 085), the figure that the sky130 closing notes give as
clean on met1 to met4.

Global route
------------

Tracks over the routing stage's reserve (0.30 on met1, 0.25 on met2, 0.10
on met3 and met4), after the first route and after the repair on global
routes. The router reports that every such edge still has free tracks.

==========  ==================  ==================  ==================
Layer       62%, plan's field   65%, plan's field   62%, as built
==========  ==================  ==================  ==================
met1        9 / 23              42 / 32             7 / 3
met2        13 / 17             30 / 16             5 / 4
met3        12 / 24             42 / 47             1 / 0
met4        0 / 0               1 / 2               0 / 0
Total       34 / 64             115 / 97            13 / 7
Usage       35.8%               41.8%               35.5%
==========  ==================  ==================  ==================

.. image:: ../doc/img/rdfe_compact_congestion.png

The map (``make compact-congestion-picture``) colours each gcell by its
fullest layer, blue below half, green, yellow and red at full, magenta
over, with the macros grey. At 62% the overflow sits where the central gap
opens into the band, beside the read-port corners of the inner columns
(``csb1``, ``clk1`` and ``addr1[0]`` at the band, ``addr1[3:1]`` on the
gap side), and at the west channel's mouth. The guides through the worst
gcell (1035.0, 448.5) carry the upper levels of the core tree
(``clknet_2_0_0_clk``, ``clknet_3_1__f_clk``), four nets of gated trees
and 24 nets on met2 in all. At 65% the band is red from edge to edge and the
overflow spreads along its north edge in the gap, as the review foresaw
(C1).

Slack by path class
-------------------

Worst setup slack at ss in ns: at placement with ideal clocks, then after
the tree with propagated clocks, both on the placement estimate. The
columns on the right take the worst path after the tree apart: cells on
the data path, their delay, the wire delay and the late launch arrival.

=============================  =======  =======  =======  =======  =====  =======  =======  =======
Class                          62%      65%      Built    Built    Cells  Delay    Wire     Launch
                               place    place    place    tree            ns       ns       ns
=============================  =======  =======  =======  =======  =====  =======  =======  =======
LMS product and update         +0.305   -0.109   +0.248   +0.591   28     9.794    0.010    2.912
Weight multiply                +0.200   +0.016   +0.152   +0.285   36     10.318   0.012    2.873
Interpolator                   +0.443   +0.288   +0.021   +0.482   24     9.812    0.004    2.933
SRAM read to interpolator      +0.728   +0.433   +0.399   +0.608   23     9.568    0.013    2.948
DFE feedback sum, slicer       +0.535   +0.259   +0.538   +0.489   27     9.770    0.004    2.928
Tap update                     +0.270   -0.093   +0.230   +0.446   49     9.549    0.007    2.963
Lock metric                    +0.618   +0.382   +0.508   +0.405   28     9.721    0.006    2.935
Ports                          +2.873   +2.863   +2.564   +2.367   1      0.253    0.006    0.000
core_clk to axi_clk            +2.900   +2.515   +2.772   +2.249   37     7.182    0.012    3.004
axi_clk to core_clk            +6.371   +6.319   +6.449   +5.517   13     4.382    0.012    2.854
Other (delay-lock error)       +0.620   -0.025   +0.517   +0.479   29     9.751    0.009    2.884
=============================  =======  =======  =======  =======  =====  =======  =======  =======

- Every class stays logic-bound: 4 to 13 ps of wire on a worst path of 13
  to 49 cells. The smaller die costs no setup at placement, as planned.
- At 65% the LMS, tap-update and delay-lock classes miss at placement
  (18 endpoints), and the tree's latency rises from about 2.8 to 3.8 ns
  at the launch. Two of its three draws with the built settings end global
  route at -1.467 and -0.434 ns.
- After global route and its repair the built field reads +0.358 ns and
  hold +0.101 ns. Repair on the global routes added 341 buffers and delay
  cells in net (183 in the plan's field at 62%, 875 at 65%).

Attempts
--------

Each line is one trial of ``make compact-trials`` (``build/compact/trials.txt``).
Draws are placement seeds 1, 2 and 3 of the same settings, since one
draw moves the overflow by a factor of two.

=================================================  ============  ===========  ===============
Change against the line before                     Final         Setup at     Reading
                                                   overflow      global
                                                                 route (ns)
=================================================  ============  ===========  ===============
62%, plan's field (``62``)                         64            +0.478       gap corners
65%, plan's field (``65``)                         97            +0.177       band full
Edge gaps to 20.24 um, gap 435 um (``62e``, 65e)   34 (65e: 50)  +0.411
Channels to 50 um, gap 455 um (``62ec``)           19            +0.421
Routability-driven placement (``62r``, 65r)        23 (65r: 50)  +0.446       65r as 65e
Density 0.50 (``62rd``)                            14            +0.440
Channels to 45 um, gap 465 um (``62c``, built)     7, 8, 9       +0.358,      gap corner
                                                                 +0.165,
                                                                 +0.194
Density 0.45 (``62d``)                             10            +0.419
Density 0.60 without routability (``62c6n``)       26            +0.260
Routability aimed at 0.9 (``62t``)                 17, 19, 8     +0.311 to    worse
                                                                 +0.536
Gap mouths 60 x 30 um (``62m``)                    19, 15, 20    +0.301 to    worse
                                                                 +0.519
Soft blockages 60 x 30 um in the band at the gap   20, 12, 9     +0.351 to    worse
corners (``62k``)                                                +0.509
Edge gaps to 10.58 um, gap 485 um (``62g``)        18, 6, 17     +0.152 to    no better
                                                                 +0.553
65% with the built settings (``65c``)              120, 90, 468  +0.501,      band full
                                                                 -1.467,
                                                                 -0.434
One site of padding (``62p``, not in the batch)    stopped       ..           too full
=================================================  ============  ===========  ===============

- The floorplan came first. Widening the gap from the edge gaps and
  channels halved the overflow at 62% and at 65%, and channels of 45 um
  (25 um of rows between the halos) still hold the read-address registers.
- Then placement. Routability-driven placement at a density of 0.50 lets
  the band's edge units spread into the gap and the strips. A density of
  0.45 lengthens the wires by 9% (431,199 against 393,858 gcell tracks of
  demand) and ends at 10. A density of 0.60 without the routability pass
  has the least demand but crowds the gap corners (26). Padding made the
  global router stop with too little capacity.
- At 65% the routability pass left the placement as it was (``65r`` ends
  exactly as ``65e``).
- Blockages at the gap's corners, in the row (``62m``) or in the band
  (``62k``), raised the wire demand by 7% and the overflow with it.

Decision
--------

The 62% die is built, with edge gaps of 20.24 um, channels of 45 um, the
central gap at 465.22 um and routability-driven placement at a density of
0.50. It is the smaller outline that routes: its global route ends 7
tracks over the reserve on 5 gcell edges, none short of a track, and
detailed routing leaves no violation with +0.300 ns on the flow's
extraction (run 085). The 65% die is not built. Its band holds the band's
own units at 53% before the tree, its overflow stays at 90 to 468 tracks
over three draws, and setup misses in two of them.

Not met: the global route of the built layout is not free of tracks over
the reserve. No setting tried took the built field's figure below 6 in
any draw, and the 7 tracks are where the tree's upper levels cross the
gap's south-west corner. The low-power revision ends at 0, and the
100 MHz grade at 12 in the base's outline.
