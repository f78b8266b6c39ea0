Run 023: proof of the surviving mutants, and the ECO's wiring
=============================================================

Two listed weaknesses were taken up again: the mutants from commit
``da34522``, the wiring from ``c50b3a0``. Neither changes the RTL, the
layout or the sign-off testbench.

Surviving mutants
-----------------

The equivalence check gave no verdict on the first survivor of the sample
reader (run 018), so the formal tool ``sby`` stands in for that step. A
miter in ``tests/mutant_proof`` holds the RTL's sample reader and a patched
copy, driven by the real sample writer and reset synchronizer, with
``lane_position`` and ``rd_data`` free at every edge. It compares ``rd_en``
at every edge, each macro's ``rd_addr`` while its read enable is high, and
each lane's ``lane_samples`` and ``lane_mu`` at the edge where the finger
engine interpolates them for a slot (``frame_stage[s+4]``).

===============================  =====  ==============================
Copy                             Depth  Result
===============================  =====  ==============================
lane 0 load stuck at 1           5      PASS, k-induction, 1.2 s
parity bits without their reset  5      PASS, k-induction, 1.0 s
lane 1 load stuck at 0           12     FAIL, counterexample, 0.9 s
===============================  =====  ==============================

::

  [sample_reader_lane0_high] summary: successful proof by k-induction.
  [sample_reader_lane0_high] DONE (PASS, rc=0)
  [sample_reader_parity_unreset] DONE (PASS, rc=0)
  [sample_reader_lane1_low] summary:   failed assertion
      rdfe_sample_reader_miter._witness_.check_940 at rdfe_sample_reader_miter.sv:120.9-120.73 step 6
  [sample_reader_lane1_low] DONE (FAIL, rc=2)

The counterexample of the observable copy is a wrong address on
``u_sram_b1_even`` with its read enable high, the pin that the equivalence
job named in run 018. Depths 2 to 4 leave the survivors undecided. Moving
the lane comparison one edge earlier, or comparing at every edge, fails for
both survivors, so each does change the reader's state and the proof rests
on the comparison edges.

The sign-off run names the second survivor only as "parity_delay is never
reset". After run 025 a second form of it joined the proof, with the bits
in a register without reset that keeps shifting while the reset is low
(``parity_delay_free_running.patch``): PASS at depth 5 in 1.1 s.

Which edges the finger engine and weight estimator read is taken from the
RTL, not proved, as are the read condition of the macro (from its
simulation model), the held points taken during the reset, and the
functional mode at six fingers. ``tests/faults/README.rst`` lists these.
The survivors are therefore counted as equivalent in use, not as killed,
and ``make check-mutant-equivalent`` stays in as a failing check. Both
targets run in CI and in ``make signoff``.

Wiring of the second revision (run 024)
---------------------------------------

``make eco-check-wires`` compares every net's wiring between the base and
the final ECO DEF, on the databases of run 013. The router rewired 22
signal nets beside the cells that the rounds changed, which the rounds had
not opened. No clock net changed.

::

  cells placed or sized differently: 91, and 317 fill cells
  clock nets: 906, rewired: 0
  signal nets rewired on those cells: 245
  signal nets rewired beside them: 22

A copy with one clock wire moved by a track fails the check
(``REWIRED clock net _00321_``). The ECO rerun from the base into an empty
folder gave a final DEF equal byte for byte to that of run 013.
