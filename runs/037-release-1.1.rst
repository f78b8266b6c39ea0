Run 037: release 1.1 rebuilt from a clean checkout
==================================================

Release 1.1 was built from a clean checkout of commit ``591b06c`` with an
empty build folder, at eight threads. ``make signoff`` ended with status 0
after 58 minutes, with one whole sign-off run of each revision (runs 037
and 038). The release runs followed, each with its own output folder (runs
039 and 040). Runs 038 to 040 are folded into this record.

Sign-off lines
--------------

::

  run 037             SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  run 038             SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults
  run 039  --release  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  run 040  --release  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults

  rdfe      figures: power_mw=122.42 period_ns=12.5 setup_slack_ns=0.239617 hold_slack_ns=0.085778
  rdfe_eco  figures: power_mw=125.40 period_ns=12.019 setup_slack_ns=0.037509 hold_slack_ns=0.085732
  rdfe_eco  frozen:  cells_added 0, cells_removed 0, cells_resized 121, cells_moved 35 of 64,963

Both revisions rebuilt to the figures of runs 033 and 036, and the final
DEFs of both equal, byte for byte, those that runs 033 and 036 judged. The
record check passed against ``runs/signoff.csv`` in runs 037 and 038.

Own checks in the same ``make signoff``
---------------------------------------

::

  64 passed, 0 failed                     floorplan and scan, placed base and routed ECO DEF
  SCAN PASS                               routed base and ECO netlists, 25 MHz shift, 8 chains
  XPROP PASS                              RTL, synthesized, routed base and ECO netlists
  FEEDBACK PASS                           directed feedback-width case (the 22-bit copy fails)
  lane0_high, parity_unreset, parity_free: DONE (PASS, rc=0); lane1_low: DONE (FAIL, rc=2)
  Verdict: EQUIVALENT (exit 0)            synthesized, routed base, round 1 and round 2 netlists
  SAME VPWR met4: 3899 segments           grid below met5, base against ECO
  clock nets: 861, rewired: 0             wiring, base against ECO
  cells_disturbed 122                     against the base
  SPARES PASS: 84 modules, 1092 cells     base, and ECO against the base; largest 252.4 um
  check-spares rejects every fault        the spare-cell check's own test
  READBACK PASS within 10 ps              views of both revisions at ss and ff

Each check's test on a broken copy failed as it must: the turned macro, the
opened scan chain, the register file without its bvalid reset, the 22-bit
feedback sum, the shifted met4 strap, the moved clock wire, the zero change
budget, each spare-cell fault, and the broken views.
