Run 003 and 004: first placement at full size
=============================================

Both runs take the synthesized netlist through the floorplan, the scan
swap, a first global placement, chain stitching, timing-driven global
placement, repair and detailed placement. Timing is at ``ss_100C_1v60``
with the functional constraints, ideal clocks, 5% derates, 10% on the SRAMs
and wires estimated from the sky130 RC values.

=======  ==========  ========  ========  =======  ======================
Fingers  Setup WNS   TNS       Hold WNS  Placed   Die (um)
=======  ==========  ========  ========  =======  ======================
8        +0.200 ns   0         +0.335    50%      2954.12 x 1476.96
6        -0.034 ns   -0.034    +0.231    50%      2937.56 x 1468.80
=======  ==========  ========  ========  =======  ======================

Utilization at the floorplan was 46.07% and 45.97%. The six-finger run
misses 12.5 ns by 34 ps on one endpoint, well inside the 5% that this stage
allows, but it leaves none of the 0.47 ns that the second revision needs.

The worst paths in both runs are the LMS product of the weight estimator,
from the error register ``u_dfe.err_i`` to ``u_weight_estimator.lms_q``:

::

  u_dfe.err_i[1]$_DFFE_PP0P_/Q (sdfrtp_1)            0.667
  ... 15-fanout select of the yO operand             2.563
  _055733_/SUM (fa_1)                                 3.869
  ... five full adders of the product tree            8.710
  u_weight_estimator.lms_q[1][23]$_DFF_P_/D          11.681
  slack (VIOLATED)                                   -0.034

A 16 x 16 complex product with its carry-save tree and final adder does not
fit one 12 ns cycle at the slow corner with room to spare. The next paths
are the second stage of the weight multiply (``zo_q_high``), the DFE's
feedback sum and the finger lock metric, all within 0.2 ns.

Fix that follows: the LMS product gets a second register stage. The
operands are registered at ``F + 7 + s`` and the product at ``F + 8 + s``,
and the weight is written at ``F + 9 + s``, still four cycles before the
next symbol reads it.
