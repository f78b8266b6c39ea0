Run 019: release 1.0
====================

A clean checkout of commit ``df070d4`` with an empty build folder ran
``make signoff`` at eight threads (56 minutes). It rebuilt the first
revision to GDS, the two ECO rounds and the second revision's GDS, ran the
project's own checks and the hand-off views of both revisions, and one whole
sign-off run of each (runs 019 and 020). The release runs
``signoff run signoff/rdfe.toml --release`` and the same for
``rdfe_eco.toml``, each with its own output folder, followed (runs 021 and
022). Runs 020 to 022 are folded into this record. The commits after
``df070d4`` up to the release change documents, run records and tool notes
only.

Sign-off lines
--------------

::

  run 019  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  run 020  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults
  run 021  --release  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  run 022  --release  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults

  rdfe      figures: power_mw=123.01 period_ns=12.5 setup_slack_ns=0.31117 hold_slack_ns=0.092971
  rdfe_eco  figures: power_mw=126.02 period_ns=12.019 setup_slack_ns=0.047056 hold_slack_ns=0.092982

Both revisions rebuilt to the same figures as runs 008 and 015, so the
record check passed against ``runs/signoff.csv`` in each run, and the ECO's
final DEF equals the one signed off in run 015.

Own checks in the same ``make signoff``
---------------------------------------

::

  64 passed, 0 failed                                  floorplan and scan, placed base and routed ECO DEF
  SCAN PASS                                            routed base and ECO netlists, 25 MHz shift, 8 chains
  XPROP PASS                                           RTL, synthesized netlist, ECO netlist
  FEEDBACK PASS                                        directed feedback-width case
  Verdict: EQUIVALENT (exit 0)                         synthesized, placed, round 1 and round 2 netlists
  SAME VPWR met4: 3899 segments                        grid below met5, base against ECO
  cells_disturbed 91, disturbed_pct 0.144              against the base
  views-readback ... rejects the model whose llr_data[0] arcs are 1 ns slower   (both revisions)

Every check also rejected its broken input (turned macro, opened chain,
register file without the bvalid reset, 22-bit feedback sum, shifted strap,
zero change budget, abstract without VGND, sourced or caseless SDC, slowed
model).

Not run or not closed
---------------------

* ``check-mutant-equivalent`` is not part of ``make signoff`` and was not
  run here; it fails with exit status 2 (run 018).
* Paths, power and drop through the SRAMs rest on their typical-only view
  and the limits' 6 mW, so those figures are estimates. The SRAMs are black
  boxes to DRC and LVS, and metal density was not checked.
* 485 compare points of the RTL check rest on random cycles.
