Run 032: second revision on the release 1.1 base, starting point and rounds
===========================================================================

The routed first revision with the spare cells (commit ``af31702``, the
layout of run 033) was timed with the second revision's constraints, core_clk
at 12.019 ns and axi_clk at 24.038 ns, by the sign-off command's timing
group (``signoff/rdfe_eco.toml -D layout=build/pnr/6_final --only timing``):

::

  FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.24138 ns (at least 0),
        u_finger_engine.lane_y_early[49]$_DFF_P_/Q to
        u_weight_estimator.g_lane[1].q_q_high[14]$_DFF_P_/D; 28 of 11785 endpoints miss, by 1.951 ns in all
  PASS  electrical   19 of 19 items passed
  PASS  corners      12 of 12 items passed

Hold is +0.084 ns at ff, and slew, capacitance and fanout are clean. The
ECO's own timing (``eco/report.tcl`` on OpenRCX extraction) reads -0.242
ns, -1.980 ns and 29 endpoints, the extra one at -0.0008 ns. Release 1.0's
base started at -0.170 ns and 15 endpoints (run record 011).

Failing paths by class
----------------------

Setup at ss, own timing. A path is classed by its endpoint.

=========================  =========  ===========  ========
Class                      Failing    Worst (ns)   TNS (ns)
=========================  =========  ===========  ========
Weight multiply            15         -0.242       -1.310
LMS product and weight     12         -0.121       -0.622
update
Finger lock metric         1          -0.046       -0.046
SRAM read to interpolator  1          -0.001       -0.001
DFE tap update             0          +0.028
DFE feedback sum           0          +0.095
Other core paths           0          +0.063
Port paths                 0          +2.694
core_clk to axi_clk        0          +2.620
axi_clk to core_clk        0          +2.664
=========================  =========  ===========  ========

The worst path runs from the interpolator's early output
(``lane_y_early[49]``) through the lane 1 weight multiply: 10.46 ns of
cells, 0.05 ns of wire, launch clock at 2.604 ns and capture at 2.393 ns,
with 0.250 ns of clock-path derate. As on release 1.0's base, every failing
path is logic-bound and mostly made of the smallest drives, so the plan of
run record 011 holds: size the cells on the failing paths, keep the logic,
add nothing. The round scripts of release 1.0 were run unchanged; only
their comments now give both starting points.

Rounds (runs 034 and 035)
-------------------------

The rounds ran with the scripts of commit ``81fc86e``, which differ from
release 1.0's in their comments only.

Own timing on each round's extraction, setup at ss and hold at ff:

=========================  ==========  ==========  ==========
Figure                     Start       Round 1     Round 2
=========================  ==========  ==========  ==========
Setup WNS, ss (ns)         -0.242      +0.028      +0.037
Setup TNS, ss (ns)         -1.980      0           0
Failing endpoints          29          0           0
Hold WNS, ff (ns)          +0.086      +0.086      +0.086
Cells resized, this round  0           85          40
Cells moved, this round    0           24          11
Nets rerouted              0           239         108
=========================  ==========  ==========  ==========

Round 1 (margin 0.03 ns) sized 78 cells up and 7 down, and reached +0.029
ns on its own estimate and +0.028 ns on extraction. Round 2 (margin 0.05
ns) sized 36 up and 4 down from round 1's extraction; its estimate of
+0.049 ns came out at +0.037 ns. Neither round added, removed or buffered
a cell, and neither left a router or antenna violation.

Against the base, 121 cells are resized and 35 moved, 122 distinct cells in
all (one cell resized in round 1 and set back in round 2 stays moved). The
base holds 64,963 standard cells without taps, fill and SRAMs (the spares
included), so the own count is 0.19% against the 3% budget. The sign-off
command's frozen figures are in run record 036.

Every class meets setup at ss after round 2: the LMS product and weight
update at +0.037 ns, the interpolator inputs at +0.045 ns, the lock metric
at +0.050 ns and the weight multiply at +0.050 ns.
