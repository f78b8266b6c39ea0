Run 030: first layout with spare cells, replaced
================================================

The first form of the spare-cell stage was laid out from commit ``ae221ca``
with the stage not yet committed. It cut the core into bins of exactly
240 um from the south-west corner, so the last row of bins was 7 um high and
the last column 37 um wide. Each sliver that held a register got a module of
its own (two at least went to the top edge so), only because its few cells
formed a bin. The stage was changed to
cut the core into equal bins (12 x 6 of 243.1 x 241.2 um) before this layout
was used for anything else, and it was replaced by the layout of runs 032
and 033.

It was carried through the whole sign-off (run 030) and the second
revision's starting-point timing (run 031, ``--only timing`` at 12.019 ns),
to see whether any check of the sign-off command objects to the spares:

::

  run 030  SIGNOFF FAIL rdfe (not signed off): 30 passed; failed: record;
           not applicable: frozen, levels, faults
           fail cell_area_um2: 5.9189e+05, recorded as 5.7442e+05 (within 1.15e+04)
           fail setup_slack_ns: 0.62465, recorded as 0.31117 (within 0.25)
  run 031  PASS  slack        45 of 45 items passed (12.019 ns)

Every check but the record passed with the spares in: LVS, DRC, the
equivalence of the layout's netlist with the RTL, gate-level simulation,
scan structure, electrical limits and the rest. The record check compares
with the figures of release 1.0, and the spares and the new placement moved
cell area and setup slack beyond its 2%.

This layout timed better than its replacement: setup +0.625 ns at 12.5 ns
and +0.144 ns at 12.019 ns, where the replacement gives +0.24 ns less at
12.019 ns (run record 032). Both have the same global placement; the
spares' places differ, so legalization, the clock trees and repair differ
after them. The replacement was kept for the reason above, not chosen by its
timing, and the second revision is closed on it by the ECO rounds.

=======================  ===============  ===============
Figure (run 030)         Release 1.0      This layout
=======================  ===============  ===============
Placed cells             63,289           65,850
Cell area                574,420 um²      591,886 um²
Utilization              50.76%           51.17%
Wire length              2,668,215 um     2,714,044 um
Setup at ss, 12.5 ns     +0.311 ns        +0.625 ns
Hold at ff               +0.093 ns        +0.084 ns
Power on the workload    123.0 mW         123.7 mW
Static drop              0.38%            0.39%
=======================  ===============  ===============
