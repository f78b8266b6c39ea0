Run 012: ECO round 1, sizing
============================

``eco/round1.tcl`` on the base database: sizing only on the setup paths
of the slow corner, with a margin of 0.03 ns, clock tree and registers
under dont_touch, then legalization of the changed cells alone, removal of
the wires of every net on a changed cell, incremental global routing,
detailed routing and fill.

::

  [INFO RSZ-0099] Repairing 36 out of 36 (100.00%) violating endpoints...
      0 |  0 |  0 | ... |   -0.171 |  -1.4 | 36 | u_weight_estimator.lms_i\[0\]\[28\]$_DFF_P_/D
  final |  0 | 59 | ... |    0.032 |   0.0 |  0 | ...
  [INFO RSZ-0051] Resized 59 instances: 53 up, 0 up match, 6 down, 0 VT
  nets rerouted: 173

=========================  ==========  ==========
Figure                     Start       Round 1
=========================  ==========  ==========
Setup WNS, ss (ns)         -0.171      -0.018
Setup TNS, ss (ns)         -0.743      -0.029
Failing endpoints          16          2
Hold WNS, ff (ns)          +0.093      +0.093
Hold WNS, ss (ns)          +0.485      +0.485
Slew, cap, fanout misses   0           0
Router and antenna faults  0           0
Cells resized              0           59
Cells moved                0           26 (all of them resized)
Cells added                0           0
=========================  ==========  ==========

Figures are the ECO's own timing on OpenRCX extraction of the routed
result. The netlist of the round is proved equal to the RTL
(``make eco-eq``, exit status 0).

The round met its margin on its own estimate (+0.032 ns) but not after
extraction. Both remaining endpoints end on the lane 1 LMS product
(``lms_err_i[3]`` to ``lms_i[1][32]`` and ``lms_i[1][27]``). Timing the
round's database against the base extraction and against its own shows
the cause: the 173 rerouted nets came out slightly heavier (``_71143_/Y``
from 5 to 7 fF, slew 0.188 to 0.226 ns), and the side branch through
``_71141_``, which the round had not sized, gained 0.083 ns. Round 2 sizes
again from this extraction with a margin of 0.05 ns, the step seen here.
