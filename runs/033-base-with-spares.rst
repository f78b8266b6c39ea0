Run 033: first revision with spare cells, whole sign-off
========================================================

The first revision was laid out again from commit ``af31702`` with the
spare-cell stage (84 modules in 12 x 6 equal bins) and went through one
whole sign-off run with ``--record``, which wrote its figures to
``runs/signoff.csv`` under ``rdfe``:

::

  signoff 1.6d: rdfe (block, sky130hd)
  PASS  slack        45 of 45 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  SIGNOFF PASS rdfe: 30 passed; not applicable: frozen, levels, faults, record

  setup/func/ss_100C_1v60   +0.23962 ns, u_finger_engine.lane_y_early[49]$_DFF_P_/Q to
                            u_weight_estimator.g_lane[1].q_q_high[14]$_DFF_P_/D
  hold/func/ff_n40C_1v95    +0.085778 ns, u_finger_engine.load_ack[1]$_DFFE_PP0P_/Q to
                            u_axi_regs.load_req[1]$_DFFE_PP0P_/D
  setup/shift/ss_100C_1v60  +9.7082 ns; recovery/shift/ss_100C_1v60 +9.6091 ns

Against release 1.0 (run 025)
-----------------------------

=========================  ===============  ===============  ==========
Figure                     Release 1.0      Release 1.1      Change
=========================  ===============  ===============  ==========
Placed cells               63,289           64,963           +1,674
Cell area                  574,420 um²      578,228 um²      +0.7%
Utilization                50.76%           50.85%           +0.09 pt
Wire length                2,668,215 um     2,682,325 um     +0.5%
Vias                       458,682          465,155          +1.4%
Setup at ss, 12.5 ns       +0.311 ns        +0.240 ns        -0.071 ns
Hold at ff                 +0.093 ns        +0.086 ns        -0.007 ns
Shift setup, recovery      +7.561, +7.073   +9.708, +9.609
Power on the workload      123.0 mW         122.4 mW         -0.5%
Leakage                    0.076390 mW      0.076394 mW      +4.8 nW
Static drop                0.38%            0.38%
DRC, LVS                   clean            clean
=========================  ===============  ===============  ==========

The spares are 1,092 of the added cells and 10,825 um² of cell area. The
other cells came out 582 more in number and about 7,000 um² smaller in area
than in release 1.0, because legalization around the modules gave the
clock trees and repair another start. The same placement change moved the
worst setup path from the LMS product to the weight multiply, and moved
shift recovery and setup by 2.5 ns; these are outcomes of the new layout,
not of the spares' own load, which is none on any timed net. Leakage at
the power analysis's corner grew by 4.8 nW (0.006%); from the Liberty
tables the spares leak 4.6 nW at tt_025C_1v80 and 6.3 uW at ss_100C_1v60
in all. The
drop in workload power comes from the smaller repair logic; the spares do
not switch.

Own checks on this layout
-------------------------

::

  SPARES PASS: 84 modules, 1092 cells, bound 300 um   largest 252.4 um (mux2)
  check-spares rejects every fault                    8 faults and an unknown used spare
  64 passed, 0 failed                                 floorplan and scan, placed base
  SCAN PASS                                           routed base netlist, 8 chains, 25 MHz
  XPROP PASS                                          RTL, synthesized and routed base netlists
  Verdict: EQUIVALENT (exit 0)                        routed base netlist against the RTL
  READBACK PASS within 10 ps                          views of the base, largest 4.1 ps

The views of the base were built and read back at ss and ff; the largest
port difference between the views and flat timing is 4.1 ps (3.2 ps in
release 1.0).
