Run 042: third revision, metal-only clipping change, whole sign-off
===================================================================

The third revision is the second revision's final layout of release 1.1
with the symmetric LLR clipping made in metal through 25 spare cells (step
d of run record 041, commit ``d6378a9``). One whole sign-off run with
``--record`` wrote its figures to ``runs/signoff.csv`` under ``rdfe_meco``:

::

  signoff 1.6d: rdfe_meco (block, sky130hd)
  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  FAIL  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 44 pins over; worst spare_m73_nor2/B 0.9786 ns (at most 0.5),
             _79582_/Y 0.9785 ns (at most 0.5)
        fail slew/func/tt_025C_1v80: 3 pins over; worst spare_m73_nor2/B 0.5465 ns (at most 0.5)
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  SIGNOFF OPEN rdfe_meco (not signed off): 31 passed; open: electrical; not applicable: levels, record

  setup/func/ss_100C_1v60   +0.02973 ns, u_weight_estimator.g_lane[1].lms_err_q[3]$_DFF_P_/Q to
                            u_weight_estimator.lms_q[1][28]$_DFF_P_/D
  hold/func/ff_n40C_1v95    +0.085692 ns
  frozen: base_layers, clock_tree, ports, pins, pin_order, outline, layer/met5: 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 54
  equiv: 5709 of 5709 registers' next states proved equal to the synthesised netlist

Electrical is the one open check, and ``signoff/pending`` lists it; the
shift mode repeats the same pins. Every other check passes: the bench with
its directed checks, gate simulation of both netlists, coverage (99.9% of
lines, 99.4% of branches), mutants (29 of 30, 19 of 20), equivalence of the
patched layout with the resynthesized third-revision RTL, the RTL check,
the fault that puts the frozen demapper back, DRC, LVS and antennas.

Patch
-----

=========================  ====================================================
Item                       Value
=========================  ====================================================
Gates                      25: 4 each of or2_2, nor2_2, mux2_2, nand2_2, inv_2
                           and o21ai_2, and 1 buf_4
Modules                    67 (field 1 and the load buffer), 68 (field 0),
                           73 (field 2), 72 (field 3)
Largest distance           179.2 um, gate pin to a pin it joins (field 0's
                           set term to bit 5's data net)
Changed nets               54: 24 register data nets, the load copy net27461,
                           4 tie nets, 25 new nets
Other nets rewired         0 of 67,731, clock nets 0 of 861
Routing                    4,313 um on met1 and met2, 0 router violations,
                           0 antenna violations, no repair
Masks changed              mcon 3.19 um², met1 429.95 um², via 7.85 um²,
                           met2 197.29 um² (XOR of merged regions)
=========================  ====================================================

Spare map
---------

From ``build/meco/layout/spare_map.txt``: gate, type, spare, its lower-left
corner in um, and for each pin the Manhattan distance in um to the nearest
pin it joins, with the map's slew estimate in ns where that is over 0.5 ns
(an estimate only; the sign-off figures are below). ``spare_map.csv`` gives
the joined pin of each row.

::

  load_n     buf    spare_m67_buf      ( 1524.44  1079.84)  A:42
  f0_high12  or2    spare_m68_or2      ( 1686.82  1096.16)  A:128/0.60  B:132/0.62
  f0_low34   nor2   spare_m68_nor2     ( 1683.14  1093.44)  A:118/0.57  B:131/0.61
  f0_low     mux2   spare_m68_mux2     ( 1665.20  1093.44)  A0:17  S:22  A1:0
  f0_set_n   nand2  spare_m68_nand2    ( 1682.68  1096.16)  B:179/0.78  A:22
  f0_bit0n   inv    spare_m68_inv      ( 1689.12  1096.16)  A:140/0.65
  f0_bit0    oai21  spare_m68_oai21    ( 1673.02  1093.44)  A1:13  A2:161  B1:18  Y:130/0.70
  f1_high12  or2    spare_m67_or2      ( 1530.42  1077.12)  A:48  B:71
  f1_low34   nor2   spare_m67_nor2     ( 1528.12  1077.12)  A:49/0.80  B:52/0.53
  f1_low     mux2   spare_m67_mux2     ( 1502.82  1077.12)  A0:24  S:27  A1:0
  f1_set_n   nand2  spare_m67_nand2    ( 1522.14  1077.12)  B:47/0.56  A:20
  f1_bit0n   inv    spare_m67_inv      ( 1532.72  1077.12)  A:62/0.70
  f1_bit0    oai21  spare_m67_oai21    ( 1513.86  1074.40)  A1:12  A2:17  B1:18  Y:90/0.53
  f2_high12  or2    spare_m73_or2      ( 1612.76  1098.88)  A:104/0.51  B:104/0.51
  f2_low34   nor2   spare_m73_nor2     ( 1613.68  1096.16)  A:111/0.57  B:110/1.03
  f2_low     mux2   spare_m73_mux2     ( 1590.22  1098.88)  A0:24  S:20  A1:0
  f2_set_n   nand2  spare_m73_nand2    ( 1606.78  1098.88)  B:110/0.53  A:18
  f2_bit0n   inv    spare_m73_inv      ( 1615.06  1098.88)  A:99/0.94
  f2_bit0    oai21  spare_m73_oai21    ( 1598.96  1096.16)  A1:12  A2:90  B1:15  Y:95/0.55
  f3_high12  or2    spare_m72_or2      ( 1443.02  1109.76)  A:74  B:82
  f3_low34   nor2   spare_m72_nor2     ( 1420.48  1104.32)  A:143/0.65  B:145/0.66
  f3_low     mux2   spare_m72_mux2     ( 1419.56  1112.48)  A0:10  S:27  A1:0
  f3_set_n   nand2  spare_m72_nand2    ( 1429.22  1107.04)  B:138/0.58  A:13
  f3_bit0n   inv    spare_m72_inv      ( 1445.32  1109.76)  A:61
  f3_bit0    oai21  spare_m72_oai21    ( 1419.10  1107.04)  A1:11  A2:132  B1:26  Y:89/0.53
  nets whose slew estimate is over 0.5 ns: 23 _40672_ _40673_ _40674_ _40675_ _40676_ _40677_ _40696_ _40710_ _40715_ _40717_ _40718_ _40719_ _40720_ _40721_ _40722_ _40723_ _40742_ _40744_ _40746_ meco_f0_bit0 meco_f1_bit0 meco_f2_bit0 meco_f3_bit0

Timing
------

======================================  ==============  ==============
Figure (sign-off, 12.019 ns)            Second (036)    Third (042)
======================================  ==============  ==============
Setup at ss_100C_1v60                   +0.0375 ns      +0.0297 ns
Hold at ff_n40C_1v95                    +0.0857 ns      +0.0857 ns
Setup through the patch (own timing)                    +2.35 ns
Hold through the patch (own timing)                     +0.46 ns
Power on the workload                   125.4 mW        125.4 mW
Static drop                             0.39% (7.0 mV)  0.39% (7.0 mV)
Wire length                             2,682,487 um    2,686,314 um
======================================  ==============  ==============

The worst path is the second revision's, in the LMS weight update, 8 ps
slower. None of its nets was rewired, but the patch's new wires add
coupling capacitance to 795 neighbouring nets, two clock nets among them
(3.5 fF on the leaf that clocks the LLR registers, 2.0 fF on
``clknet_7_13__f_clk``), which moves the launch clock by 3 ps and the cells
of the path by 5 ps. The own timing of the stage (OpenRCX, one corner a
session) gives +0.0290 ns, against +0.0368 ns on round 2 of the second
revision. The worst path through a used spare ends at ``llr_data[6]`` with
+2.35 ns; every LLR data path had 4.1 ns or more before the patch.

Slew
----

The 44 pins over the limit at ss_100C_1v60 are the drivers, register D
pins and spare inputs of 15 register data nets (the patch's own nets are
all within it):

==========  ==========  ===========  ===================
Net         Driver      Field, bit   Slew at ss (ns)
==========  ==========  ===========  ===================
_40722_     o2bb2ai_1   2, 4         0.979
_40710_     o21ai_0     1, 3         0.975
_40718_     o2bb2ai_1   2, 0         0.793
_40696_     o221ai_1    1, 0         0.770
_40717_     a31oi_1     1, 5         0.711
_40715_     o21ai_1     1, 4         0.675
_40677_     a22o_1      0, 5         0.634
8 others    a221o_1,    0, 0 to 4;   0.53 to 0.58
            a32o_1,     2, 3;
            a22o_1      3, 3 and 4
==========  ==========  ===========  ===================

At tt_025C_1v80 three pins of ``_40722_`` are over (0.547 ns); at the fast
corner none. Run record 041 gives the cause: the drivers were sized for a
net of a few microns, and no spare lies near enough. The change cannot be
closed in metal alone without moving or resizing a cell, which the third
revision forbids, so the item stays open.

Own checks
----------

``make meco-checks`` on this layout: scan shift (8 chains, as before) and
its test, the four-state reset run on the patched netlist, floorplan and
scan, the grid below met5 equal to the second revision's, the wiring of
every net (only the 54 listed nets differ), the spare-cell check with
``--used`` (every spare where the base has it, the 25 used ones driving a
load, every register within 252.4 um of a free spare of each type) and its
test, the mask check (PASS, 4 routing masks) and its test, and the
equivalence of the patched netlist with the third revision's RTL (exit 0).
``make meco-proof`` proves the patched RTL equal to the frozen RTL with
``6'b100000`` mapped to ``6'b100001`` on all 24 bits, and
``make meco-proof-test`` rejects both wrong clippings. The views of this
revision read back within 4.2 ps of flat timing.
