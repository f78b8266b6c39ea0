Run 025: release 1.0 rebuilt at the current commit
==================================================

The checks of runs 023 and 024 joined ``make signoff``, so the release was
rebuilt from a clean checkout of commit ``cdd2e3a`` with an empty build
folder, at eight threads. ``make signoff`` ended with status 0 after 49
minutes, with one whole sign-off run of each revision (runs 025 and 026).
The release runs followed, each with its own output folder (runs 027 to
029). Runs 026 to 029 are folded into this record.

Sign-off lines
--------------

::

  run 025             SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  run 026             SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults
  run 027  --release  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  run 028  --release  SIGNOFF FAIL rdfe_eco (not signed off): 31 passed; failed: mutants
  run 029  --release  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults

  rdfe      figures: power_mw=123.01 period_ns=12.5 setup_slack_ns=0.31117 hold_slack_ns=0.092971
  rdfe_eco  figures: power_mw=126.02 period_ns=12.019 setup_slack_ns=0.047056 hold_slack_ns=0.092982
  rdfe_eco  frozen:  cells_added 0, cells_removed 0, cells_resized 91, cells_moved 44 of 63,289

Run 028 failed before any mutant was judged. The sign-off command could not
start its own bench script:

::

  ERROR mutants      0 of 1 items passed, 42 s
        error run: the bench did not start: prlimit: failed to execute
        .../mutants/bench0/test=qpsk_drift.sh: Text file busy

That error means the script was still open for writing when it was
executed. The command writes that script into its own output folder, so we
read it as a race inside the command rather than a fault of the design. The
same check passed in runs 025 to 027 on the same sources, and the whole
release run was repeated unchanged as run 029.

Both revisions rebuilt to the figures of runs 008 and 015 and of the first
release (run record 019), so the record check passed against
``runs/signoff.csv``.

Own checks in the same ``make signoff``
---------------------------------------

::

  64 passed, 0 failed                     floorplan and scan, placed base and routed ECO DEF
  SCAN PASS                               routed base and ECO netlists, 25 MHz shift, 8 chains
  XPROP PASS                              RTL, synthesized netlist, ECO netlist
  FEEDBACK PASS                           directed feedback-width case
  lane0_high: DONE (PASS, rc=0)           mutant proof, position_load[0] stuck at 1
  parity_unreset: DONE (PASS, rc=0)       mutant proof, parity bits without reset
  Verdict: EQUIVALENT (exit 0)            synthesized, placed, round 1 and round 2 netlists
  SAME VPWR met4: 3899 segments           grid below met5, base against ECO
  clock nets: 906, rewired: 0             wiring, base against ECO
  cells_disturbed 91                      against the base
  READBACK PASS within 10 ps              views of both revisions at ss and ff

Every check also rejected its broken input (turned macro, opened chain,
register file without the bvalid reset, 22-bit feedback sum, lane 1 mutant,
shifted strap, moved clock wire, zero change budget, abstract without VGND,
sourced or caseless SDC, slowed model).

Not run or not closed
---------------------

* ``check-mutant-equivalent`` is not part of ``make signoff`` and was not
  run here; it fails with exit status 2 (run 018).
* The miter proof of run 023 rests on a reading of which edges the design
  reads the sample reader's outputs.
* Paths, power and drop through the SRAMs rest on their typical-only view
  and the limits' 6 mW, so those figures are estimates. The SRAMs are black
  boxes to DRC and LVS, and metal density was not checked.
* 485 compare points of the RTL check rest on random cycles.
