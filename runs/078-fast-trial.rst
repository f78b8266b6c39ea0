Run 078: the 100 MHz grade's trial at 10.000 ns
===============================================

``make fast-trial`` synthesizes the low-power revision's sources with its
script and gating under the grade's constraints (``constraints/fast``:
10.000 ns on ``core_clk``, 20.000 ns on ``axi_clk``, setup uncertainty
0.375 and 0.75 ns, 0.1 ns of port skew on both crossings, hold
uncertainty 50 ps, port budgets as shares of the new periods). It then
runs the low-power revision's floorplan, scan, placement and clock-tree
stages on that netlist, with scan flops, the 149 clock gates, 5% OCV and
the uncertainty, and ``fast/classes.tcl`` reads the slack of every
endpoint at the slow corner, classed by its ends.

Synthesis met its own estimate of the layout with 0.002 ns to spare. The
period made it build faster arithmetic: 53,497 cells against the
low-power revision's 43,952 at 12.019 ns (the locked ceiling is 76,000),
with the same 5,709 registers and the same 114 inferred gates. Every
inferred enable meets the gates' 0.63 ns budget, the least by 3.367 ns.

Slack by path class
-------------------

Worst setup slack at ss in ns. Placement is timed with ideal clocks on the
placement estimate. After the tree the clocks are propagated and the
stage has run its slew, timing and shift-mode hold repair, still on the
placement estimate.

===========================  =========  =========  ==========  ==========
Class                        Endpoints  Placement  Failing at  After the
                                                   placement   tree
===========================  =========  =========  ==========  ==========
LMS product and update       1,384      -0.131     17          +0.520
Weight multiply              320        -0.124     24          +0.307
Interpolator                 384        +0.030     0           +0.494
SRAM read to interpolator    1,294      +0.262     0           +0.515
DFE feedback sum, slicer     981        +0.006     0           +0.575
Tap update                   2,312      -0.003     2           +0.286
Lock metric                  629        +0.057     0           +0.412
Ports                        387        +1.743     0           +0.969
core_clk to axi_clk          25         +1.782     0           +1.838
axi_clk to core_clk          91         +4.332     0           +3.882
Other (delay-lock error)     6,835      +0.005     0           +0.386
===========================  =========  =========  ==========  ==========

Worst path of each class after the tree: cells on the data path, their
delay and the wire delay, the late launch and early capture clock
arrivals, and the part of those arrivals that the 5% clock-path derates
add before the common-path credit.

===========================  =====  ========  =======  =======  ========  ======
Class                        Cells  Cells ns  Wire ns  Launch   Capture   Derate
===========================  =====  ========  =======  =======  ========  ======
LMS product and update       37     7.584     0.008    2.987    2.663     0.282
Weight multiply              40     7.821     0.014    2.962    2.617     0.279
Interpolator                 24     7.791     0.004    2.972    2.686     0.283
SRAM read to interpolator    28     7.680     0.016    2.990    2.670     0.283
DFE feedback sum, slicer     27     7.675     0.008    2.945    2.658     0.280
Tap update                   47     7.989     0.012    2.993    2.655     0.282
Lock metric                  22     7.687     0.004    2.937    2.652     0.279
core_clk to axi_clk          25     5.967     0.018    2.970    2.653     0.281
axi_clk to core_clk          12     4.275     0.008    2.933    2.669     0.280
===========================  =====  ========  =======  =======  ========  ======

The worst LMS path runs from ``g_lane[1].lms_err_i[1]`` to
``lms_q[1][19]``, the weight multiply from ``lane_y_late[1]`` to
``g_lane[0].q_q_high[16]``, and the tap update from ``u_dfe.err_i[6]`` to
``g_pair[2].pair_i[1][15]``. The SRAM class's worst path ends at a read
address register, ``rd_addr[63]``, not at a capture register. The port
class's worst is the reset pin into its synchronizer, whose bound is one
period.

Reading
-------

- Every class is logic-bound. Wire is 0.004 to 0.018 ns of each worst
  path, which is 22 to 47 cells long, so placement has nothing to give
  and no class is wire-bound. No register copies are made, and no region
  bounds.
- At placement only the LMS product, the weight multiply and two tap
  update endpoints miss, by 0.131 ns at most, and the tree stage's repair
  (sizing on the placement estimate) closes them with +0.286 ns left on
  the worst endpoint. So synthesis at 10.000 ns closes the LMS product
  and update without retiming, and the RTL takes no new stage.
- The crossings keep +1.84 ns and +3.88 ns after the 0.1 ns port skew,
  far more than the +0.28 ns that the plan feared, because their worst
  paths are 25 and 12 cells of logic.
- The low-power revision's tree puts the core registers at 2.829 ns mean
  arrival at ss on this placement. Its derates cost 0.28 ns on each worst
  path before the common-path credit, a tenth of the insertion as
  planned.

We take the trial's synthesis as the grade's (``make fast-synth`` gives
the same netlist byte for byte) and lay it out with the low-power
revision's stages. Retiming, register copies and the LMS cut stay
unused; the proof therefore pairs every register by name.

Not run here: hold at the fast corner is read in the layout's own record,
and no extraction was made at this stage.
