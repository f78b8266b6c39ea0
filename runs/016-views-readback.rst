Run 016: hand-off views read back
=================================

``make views views-readback`` for both revisions (commit ``cd3a6df``, on
the databases of runs 010 and 013). For each corner a session of its own
links a top holding one block from the abstract LEF and that corner's
timing model, times its ports with the block's functional constraints
(core_clk and axi_clk ports driven as at the block, budgets turned into
numbers), and compares the worst slack of each port group with the flat
routed block timed by the same constraints on its extraction at that
corner. The extraction is OpenRCX with sign-off's rules and cut
resistances, and its per-net capacitance equals sign-off's.

The models hold no common-path credit on paths to the outputs, so the flat
block is compared without it as well. With it, the flat block's outputs are
up to 146 ps better at ss and 59 ps at ff, and the views are pessimistic by
that much.

Worst difference, views less flat without common-path credit, tolerance
10 ps:

============  ==================  ===================  ===================
Corner        Port group          First revision (ps)  Second revision (ps)
============  ==================  ===================  ===================
ss_100C_1v60  inputs, setup/hold  0.0 / 0.0            0.0 / 0.0
ss_100C_1v60  llr_* setup         -3.2                 -3.2
ss_100C_1v60  irq setup/hold      -2.7 / -2.2          -2.7 / -2.3
ss_100C_1v60  s_axi_* out hold    -1.6                 -1.5
ff_n40C_1v95  outputs, any        -1.2 at most         -1.2 at most
============  ==================  ===================  ===================

Lines of the second revision's table (build/views/eco/readback/compare.rst):

::

  Corner        Group           Check  Flat    Flat, no CRPR  Views   Views - flat, no CRPR (ps)
  ss_100C_1v60  sample_* (in)   setup  1.178   1.178          1.178   +0.0
  ss_100C_1v60  llr_* (out)     setup  4.133   4.063          4.060   -3.2
  ss_100C_1v60  s_axi_* (out)   setup  9.108   8.962          8.962   -0.1
  ff_n40C_1v95  sample_* (in)   hold   0.063   0.063          0.063   +0.0
  ff_n40C_1v95  s_axi_* (in)    hold   0.056   0.056          0.056   +0.0
  ff_n40C_1v95  llr_* (out)     hold   0.286   0.245          0.244   -1.2

A copy of the ss model whose ``llr_data[0]`` clock-to-output arcs are 1 ns
slower fails the comparison (``FAULT ss_100C_1v60: llr_* outputs setup
differs by -567.2 ps``). The abstract check finds 381 signal pins on their
edges and 52 VPWR and 52 VGND straps on met5, and rejects a copy without
VGND. Both stand-alone SDCs read on the netlist alone at all three corners
and reject a copy that sources a file and one without the scan_en case.

Not compared:

* The reset pins, which the constraints bound by ``set_max_delay
  -ignore_clock_latency``. A model's checks include the clock latency.
* ``scan_en`` and ``test_mode``, constant in functional mode, and the clock
  ports themselves.
* The tt model, which is written but not read back, and the shift mode,
  for which no model is written. Its constraints are read on the netlist.
* The sign-off command gives no slack per port group, so the flat figures
  stand in for it. Its worst setup and hold slacks come from internal
  paths, not from ports.
* The GDS and the netlist are copies of the flow's and are not checked
  again here.

The models include the block's 5% derates in their setup and hold checks
but not in their clock-to-output delays, so the top must derate the block's
arcs as it derates its own cells.
