Run 036: second revision of release 1.1, whole sign-off
=======================================================

The final database of the second revision (round 2 of run record 032, on
the base of run 033, commit ``81fc86e``) went through one whole sign-off run
with ``--record``, which wrote its figures to ``runs/signoff.csv`` under
``rdfe_eco``:

::

  signoff 1.6d: rdfe_eco (block, sky130hd)
  PASS  frozen       7 of 7 items passed
  PASS  slack        45 of 45 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS rdfe_eco: 31 passed; not applicable: levels, faults, record

  setup/func/ss_100C_1v60      +0.037509 ns, u_weight_estimator.g_lane[1].lms_err_q[3]$_DFF_P_/Q to
                               u_weight_estimator.lms_q[1][28]$_DFF_P_/D
  hold/func/ff_n40C_1v95       +0.085732 ns
  setup/shift/ss_100C_1v60     +9.7081 ns; recovery/shift/ss_100C_1v60 +9.609 ns
  frozen: ports, pins, pin_order, outline, clock_tree, logic, layer/met5: 0 changes
  cells_added 0, cells_removed 0, cells_resized 121, cells_moved 35, nets_rerouted 339

The command's setup slack equals the rounds' own timing of round 2
(+0.037 ns) to within 1 ps.

Disturbed cells
---------------

The base holds 64,963 standard cells without taps, fill and SRAMs, the 1,092
spares included, so the 3% budget is 1,948 cells. 121 cells are resized and
35 moved; 34 of the moved cells are resized ones that grew, so 122 distinct
cells (0.19%) are disturbed. No spare is among them: ``make
check-spares-eco`` finds every spare where the base has it, with its cell
and tie-off.

Against release 1.0 (run 026)
-----------------------------

=========================  ===============  ===============
Figure                     Release 1.0      Release 1.1
=========================  ===============  ===============
Setup at ss, 12.019 ns     +0.047 ns        +0.038 ns
Hold at ff                 +0.093 ns        +0.086 ns
Cells disturbed            91 (0.14%)       122 (0.19%)
Nets rerouted              267              339
Cell area                  574,715 um²      578,459 um²
Utilization                50.76%           50.85%
Wire length                2,668,558 um     2,682,487 um
Leakage                    0.076390 mW      0.076394 mW
Power on the workload      126.0 mW         125.4 mW
Static drop                0.39% (7.1 mV)   0.39% (7.0 mV)
=========================  ===============  ===============

Own checks on this revision (``make eco-eq eco-checks``): both rounds'
netlists equivalent to the RTL (exit 0), scan shift and four-state reset on
the final netlist, floorplan and scan (64 passed), the grid below met5 the
same as the base's, no clock net rewired (861 compared; 27 signal nets
rewired beside the 313 of the changed cells), and the spare-cell check
against the base. Each of their tests rejected its broken copy. The views
of this revision read back within 4.1 ps of flat timing.
