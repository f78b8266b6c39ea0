Run 015: second revision signed off
===================================

The sign-off command ran whole on the second revision
(``signoff run signoff/rdfe_eco.toml --record``) from commit ``c86e0e6``:
the final database of round 2 (run 013), RTL of ``0ade19c``, core_clk at
12.019 ns.

::

  PASS  frozen       7 of 7 items passed
  PASS  slack        45 of 45 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  figures: power_mw=126.02 period_ns=12.019 setup_slack_ns=0.047056 hold_slack_ns=0.092982
  SIGNOFF PASS rdfe_eco: 31 passed; not applicable: levels, faults, record

=========================  ================  =================
Figure                     Run 008, 80 MHz   Run 015, 83.2 MHz
=========================  ================  =================
Setup slack, ss            +0.311 ns         +0.047 ns
Hold slack, ff             +0.093 ns         +0.093 ns
Power, workload            123.0 mW          126.0 mW
Static drop                0.38%             0.39% (7.1 mV)
Clock latency, skew        2.564, 0.248 ns   2.564, 0.248 ns
Cells resized / added      0 / 0             91 / 0
DRC, LVS                   clean             clean
=========================  ================  =================

The figures were written to ``runs/signoff.csv`` under ``rdfe_eco``, so the
record check had nothing to compare in this run.

Notes that the run printed and that stand as limits of what was checked:

* Paths through the SRAMs rest on their typical-only view with a 10%
  derate, and the SRAMs' power on the limits' 6 mW each, so those timing,
  power and drop figures are estimates.
* The SRAMs are black boxes to DRC and LVS, and metal density was not
  checked.
* The RTL comparison leaves 485 feedback-sum bits of the DFE to random
  simulation, as for the first revision.
* Two mutants survived among those drawn: ``position_load[0]`` stuck at 1
  in the sample reader (known from run 007), and ``parity_delay`` of the
  sample reader without its reset. The second had survived before run 007
  and has no test that kills it. Both are listed as weaknesses.
