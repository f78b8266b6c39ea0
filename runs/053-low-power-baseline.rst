Run 053: baseline of the low-power revision
===========================================

The third revision's layout was rebuilt from commit ``bf9a327`` (release
1.3) and judged by the sign-off command with ``--only power,clocks`` and
an output folder of its own. Its slow-corner parasitics then fed the clock
figures (``scripts/clock_figures.tcl``) and its final netlist the gated-share
report (``scripts/gating_report.py``). The low-power revision's targets are
set against these figures, not release 1.0's.

::

  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  figures: power_mw=125.41

Power on the locked workload
----------------------------

======================  ========
Part                    mW
======================  ========
All                     125.41
Macros                  73.64
Logic                   51.78
Clock network           9.29
Sequential              14.63
Combinational           27.86
Leakage                 0.076
======================  ========

By instance, 14.6 mW of the logic sits in 16,121 repeaters that timing
repair put on data nets, 14.6 mW in the registers and 4.4 mW in the clock
buffers.

Clock figures at ss
-------------------

Late rising arrivals with the constraints' derates on the routed layout.
Sign-off reads the midpoint of early and late; the script's midpoints agree
with sign-off's own figures within 0.4 ps (mean 2.4489 against 2.4486 ns,
spread 0.3560 against 0.3560 ns).

==============================  ==================
Figure                          Value
==============================  ==================
Core registers (5,256), mean    2.571 ns (2.449)
Core registers, earliest        2.338 ns
Core registers, latest          2.712 ns
Core registers, spread          0.374 ns (0.356)
SRAM clock pins (16), mean      2.413 ns
Gate clock pins (34), mean      1.756 ns
AXI registers (453), mean       2.618 ns (2.493)
Tree cells                      824 (782 core)
Levels                          12
Clock wire                      126,648 um
==============================  ==================

Gated share
-----------

2,496 of 5,709 registers (43.7%) are behind the RTL's 35 gates: 41.0% of
``core_clk`` and 75.5% of ``axi_clk``. 52 banks of four or more hold under a
load enable with a multiplexer, 1,070 registers in all; the largest are the
sample writer's write buffer halves (128 each) and its input bank (116).
``lp/ungated_third_revision.csv`` gives each unit's reason, and the report
passes with it.

Later, a slack-only run on the same layout gave the setup and hold figures
of both modes for the comparison in run record 062.
