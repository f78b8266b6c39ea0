Runs 079 to 081: the 100 MHz grade's layout and sign-off
========================================================

``make fast-final`` lays out the grade's netlist (the trial's synthesis,
run record 078) with the low-power revision's stages in
``build/fast/pnr``. The whole flow takes about a minute on eight threads.
No stage was changed for the grade: the tree's repair and the repairs on
global routes close every path, and detailed routing leaves no violation.

=======================  ==========  ==========  =============================
Stage (own timing, ss)   Setup (ns)  Hold at ff  Note
=======================  ==========  ==========  =============================
After the tree           +0.286      +0.101      placement estimate
Routed                   +0.065      +0.088      own extraction; 12 tracks
                                                 over the reserve on 11 edges,
                                                 all with free tracks
Sign-off                 +0.196      +0.059      sign-off's extraction
=======================  ==========  ==========  =============================

The routed stage reads 0.13 ns worse than sign-off, as on the low-power
revision (+0.383 against +0.461 ns), so the flow's own figure is the
safer one to steer by.

Trunk trial (run 079)
---------------------

``make fast-trial-trunk`` replaces the tree stage with ``fast/trunk.tcl``:
a ``clkbuf_16`` root at ``clk``, a hub in the central band and five taps
(the central gap's south and north halves, the band's west, middle and
east). Each ``core_clk`` sink goes to its nearest tap (836, 418, 113, 400
and 359 sinks), and the tap nets, the 149 gated nets and the AXI clock are
handed to the builder, so each gate is a sink of its tap's tree and its
registers hang on a tree of their own. At the clock-tree stage, on the
placement estimate:

=============================  ================  ================
Figure at ss                   Builder's tree    Trunk
=============================  ================  ================
Mean core register arrival     2.829 ns          3.594 ns
Core clock latency, range      1.000 to 3.081    0.882 to 5.450
Setup skew, worst              1.845 ns          3.432 ns
Setup after repair             +0.286 ns         +0.188 ns
AXI delay stages               6                 9
=============================  ================  ================

The builder balanced none of the trees against the others: an SRAM clock
pin on the south tap is clocked at 0.882 ns and the write address
registers behind a gate at 5.450 ns. The trunk is not used, and the
grade keeps the builder's tree.

Sign-off (runs 080 and 081)
---------------------------

Run 080, the first whole run, passed 32 checks and failed only
``record``, since ``runs/signoff.csv`` had no row for ``rdfe_fast``. Run
081 repeated it with ``--record`` on the same layout, wrote the row and
gave the same figures.

::

  SIGNOFF PASS rdfe_fast: 32 passed; not applicable: levels, record
  figures: bench_cycles_per_symbol=8 synth_cells=53489 cell_area_um2=6.4733e+05 power_mw=143.33
    period_ns=10 setup_slack_ns=0.19557 hold_slack_ns=0.058745

The equivalence check proves the gated netlist against the grade's RTL
with the gates as enables, and the register check pairs every register,
so no module is listed as retimed. The fault that puts the frozen
demapper back fails the bench. The frozen check holds ports, pins, pin
order, outline and met5 against the base.

========================================  ==============  ==============
Figure (sign-off)                         Low-power       100 MHz grade
                                          (run 062)       (run 081)
========================================  ==============  ==============
Core period                               12.019 ns       10.000 ns
Setup at ss, func / shift                 +0.461 /        +0.196 /
                                          +11.123 ns      +9.198 ns
Hold at ff, func and shift                +0.074 ns       +0.059 ns
Hold at ss                                +0.171 ns       +0.309 ns
Best period (period less setup slack)     11.558 ns       9.804 ns
Mean core arrival, spread at ss           2.677, 0.423    2.933, 0.485
Power on the workload                     122.24 mW       143.33 mW
Logic power, macros                       48.60, 73.64    64.54, 78.80
Energy of the workload                    23.78 uJ        23.20 uJ
Energy per symbol (1,957 LLR words)       12.15 nJ        11.85 nJ
Static drop                               0.38% (6.9 mV)  0.45% (8.1 mV)
Cell area                                 583,173 um²     647,332 um²
Utilization (routed)                      51.0%           52.5%
Wire length                               2,737,623 um    3,031,248 um
Synthesized cells                         43,944          53,489
DRC markers, LVS                          0, clean        0, clean
========================================  ==============  ==============

The workload takes 16,185 core edges at either period, so it ends 17%
sooner at 100 MHz. Its energy falls by 2.4%: the SRAMs' part falls from
14.33 to 12.75 uJ, and the logic's rises from 9.45 to 10.45 uJ, since the
faster netlist's logic draws 33% more power. Figures through the SRAMs
rest on their typical-only view and are estimates.

Slack by path class
-------------------

``make fast-figures`` reads every endpoint at ss on the routed layout with
sign-off's slow parasitics, for the grade and, by the same classes, for the
low-power revision (its release run's parasitics, run 077, on the layout
of run 062):

===========================  ==========  ==========  =====  ========  =======
Class                        Low-power   Grade       Cells  Cells ns  Wire ns
                             (ns)        (ns)        (grade's worst path)
===========================  ==========  ==========  =====  ========  =======
LMS product and update       +0.655      +0.447      37     7.541     0.022
Weight multiply              +0.460      +0.212      40     7.829     0.041
Interpolator                 +0.713      +0.473      24     7.720     0.061
SRAM read to interpolator    +0.877      +0.498      28     7.652     0.037
DFE feedback sum, slicer     +0.645      +0.526      17     7.411     0.011
Tap update                   +0.780      +0.195      45     7.947     0.031
Lock metric                  +0.855      +0.362      22     7.661     0.010
Ports                        +2.431      +0.885      2      0.551     0.019
core_clk to axi_clk          +2.937      +1.827      25     6.041     0.018
axi_clk to core_clk          +5.901      +3.577      12     4.507     0.017
===========================  ==========  ==========  =====  ========  =======

Every class meets 10.000 ns. The grade's worst paths carry 0.29 to 0.30 ns
of clock-path derate before the common-path credit. The port class's
worst is ``rst_n`` into its synchronizer, bounded to one period.

Own checks of the same layout
-----------------------------

All passed, and each test rejected its broken copy:

- ``make fast-checks``: floorplan and scan on the held outline (47.33%
  utilization at the floorplan, reported), the grid below met5 equal to
  the base's, the spare plan (84 modules, largest register distance
  268.6 um against 300 um), and the scan shift of the gated final netlist
  (8 chains, shift true), with one gate's test enable tied low rejected;
- ``make fast-gating-report``: 63.4% of the registers gated, every
  ungated bank with its reason, as in the low-power revision;
- ``make fast-proof`` and ``fast-proof-test`` (``tools/README.rst``);
- ``make views views-readback REV=fast``: the views agree with flat
  timing within 3.7 ps, and the model with slowed ``llr_data[0]`` arcs is
  rejected.

Not run: no ECO stage, since sign-off found no failing path or pin, and no
useful skew.
