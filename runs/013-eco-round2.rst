Run 013: ECO round 2, sizing on the extracted round 1
=====================================================

``eco/round2.tcl`` repeats the sizing of round 1 on round 1's database and
extraction, with a setup margin of 0.05 ns.

::

  final |  0 | 34 | ... |    0.050 |   0.0 |  0 | u_weight_estimator.g_lane\[1\].zo_q_high\[7\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 34 instances: 34 up, 0 up match, 0 down, 0 VT
  nets rerouted: 92

=========================  ==========  ==========  ==========
Figure                     Start       Round 1     Round 2
=========================  ==========  ==========  ==========
Setup WNS, ss (ns)         -0.171      -0.018      +0.046
Setup TNS, ss (ns)         -0.743      -0.029      0
Failing endpoints          16          2           0
Hold WNS, ff (ns)          +0.093      +0.093      +0.093
Cells resized, this round  0           59          34
Cells moved, this round    0           26          19
=========================  ==========  ==========  ==========

Against the base, 91 cells are resized (two were resized in both rounds),
44 of them moved by up to a few microns when they grew, and none is added
or removed. The base holds 63,289 standard cells without taps, fill and
SRAMs, so the ECO disturbs 0.14% of them, against the budget of 3% (1,898
cells). The netlist is proved equal to the RTL (exit status 0).

The sign-off command's timing and frozen groups on the final database (run
014, ``--only timing,frozen``) agree:

::

  PASS  frozen       7 of 7 items passed
  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=12.019 setup_slack_ns=0.047056 hold_slack_ns=0.092982
  cells_added 0, cells_removed 0, cells_resized 91, cells_moved 44, nets_rerouted 267

Every class now meets setup at ss: the LMS product at +0.046 ns, the weight
multiply at +0.050 ns, the DFE taps at +0.064 ns and the interpolator
inputs at +0.076 ns. Buffering, cloning and moves were not needed.
