Run 005: first routed layout and whole sign-off
===============================================

The placed design of the six-finger netlist (RTL of commit ``5632d0d``,
44,588 cells) was taken through the clock trees, routing and the GDS merge,
and the sign-off command ran on it whole, in both modes at all three corners.

The flow's own figures:

=========================  ==========  ===========  ================
Figure                     After CTS   After route  Sign-off (final)
=========================  ==========  ===========  ================
Setup WNS, ss (ns)         +0.654      +0.634       +0.728
Hold WNS, ss (ns)          +0.372      +0.448       +0.448
Setup WNS, ff (ns)         +4.445      +4.484       +4.524
Hold WNS, ff (ns)          +0.101      +0.100       +0.099
Router violations                      0
Antenna violations                     0
Utilization                50.7%       51.0%
=========================  ==========  ===========  ================

The verdict was ``SIGNOFF FAIL``, 26 of 30 checks passed. DRC, LVS, static
drop, power, timing, electrical, clocks, equivalence and the bench passed.
The misses:

::

  FAIL  structure  4 unread inputs not listed under [[allow]] what = "unread_input":
                   s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
  FAIL  gatesim    fail synth/test=workload: fails from seed1, seed2, seed3, ones:
                   MISMATCH at edge 0: unexpected llr_valid pulse
  FAIL  rtl        36 of 5709 registers' next states differ from the RTL: u_dfe.dec_i[1] ...
  ERROR record     runs/signoff.csv has no row for rdfe

* The AXI byte offsets are not decoded by design, because every register is
  a 32-bit word. They are now listed, with that reason.
* The bench judged ``llr_valid`` from edge 0, before the reset had acted.
  A netlist starts from any state, so the bench now starts its checks once
  the reset synchronizers have asserted.
* The layout came from a netlist older than the RTL, since the feedback sum
  had been widened to 24 bits after the synthesis. The next run rebuilds
  from the committed RTL.
* The figures were recorded in the next run.

Global routing left one track over the layer reserve on one met1 edge in
its first pass. The repair pass that follows cleared it in later runs.
