Run 006: whole sign-off of the committed RTL
============================================

``make final`` rebuilt every stage from commit ``f127d73`` (RTL as of
``0ade19c``, 44,610 cells at synthesis), and the sign-off command ran whole
with ``--record``. The figures went into ``runs/signoff.csv``.

=============================  =================================
Check                          Result
=============================  =================================
Setup slack, ss / tt / ff      +0.311 / +4.045 / +4.684 ns
Hold slack, ss / tt / ff       +0.486 / +0.200 / +0.093 ns
Shift mode, setup / hold       +7.073 / +0.093 ns
Clock latency, skew            2.564 ns, 0.248 ns (slow corner)
Port skew, clock slew          0.140 ns, 98 ps
Power (workload)               123.0 mW, of it 72.7 mW in the SRAMs
Static drop                    0.38% (6.9 mV) against 3%
DRC, LVS                       0 markers; LVS clean (SRAMs as
                               black boxes)
Die                            2937.56 x 1468.80 um
Utilization                    50.8% (cells, taps and macros)
=============================  =================================

The verdict was ``SIGNOFF FAIL`` with 29 checks passed and one failed:

::

  FAIL  gatesim  fail synth/test=workload: fails from ones: BENCH FAIL
                 MISMATCH at edge 2: llr_valid pulses closer than eight edges

From an all-ones start the LLR register holds 1 until the reset clears it.
The bench set its reset flag before the edge that completes the reset, so
the pulse-spacing assertion looked back over the state from before it. The
assertions now start one edge later. A rerun of the gate-level bench from
the same build passed every case from all ones and from random starts
(run 007).

The setup slack at the slow corner, 0.31 ns, is below the 0.47 ns that the
83.2 MHz revision needs on core paths. That is left to the timing ECO on
this database.
