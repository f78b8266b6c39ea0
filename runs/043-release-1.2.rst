Run 043: release 1.2 rebuilt from a clean checkout
==================================================

A clean checkout of commit ``8fd04f5``, with ``build`` linked to an empty
folder, ran ``make signoff``: synthesis, the first revision to GDS, the ECO
rounds of the second, the metal-only stage of the third with its patched
sources, cases and synthesis, every own check of the three, the clipping
proof and its test, both benches of the third revision, the views of all
three read back, and one whole sign-off run of each revision. It ended with
status 0 after 71 minutes.

::

  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults
  SIGNOFF OPEN rdfe_meco (not signed off): 32 passed; open: electrical; not applicable: levels

Then each configuration ran with ``--release``, one after the other and
each with its own ``--out``:

===  ==========  =======================================================
Run  Revision    Verdict
===  ==========  =======================================================
044  rdfe        SIGNOFF PASS, 31 passed
045  rdfe_eco    SIGNOFF PASS, 32 passed
046  rdfe_meco   SIGNOFF FAIL, 32 passed, electrical failed: a release allows no open item, and the slew of run 042 is open
===  ==========  =======================================================

Same layouts
------------

The built files equal those of the earlier runs byte for byte:

==================================  ==========================================
Files                               Equal to
==================================  ==========================================
synthesis, first revision's final   release 1.1 (run 037): ``synth/rdfe.v``,
DEF and netlist, second revision's  ``pnr/6_final.def``, ``pnr/6_final.v``,
final DEF and netlist               ``eco/final.def``, ``eco/final.v``
third revision's connection edits,  run 042: ``meco/layout/edits.txt``,
patched DEF and netlist, synthesis  ``final.def``, ``final.v``,
of the patched RTL                  ``meco/synth/rdfe.v``
==================================  ==========================================

So the first and second revisions are release 1.1's, unchanged by the
third revision's files, and the third is the layout of run 042. Every
figure of the three sign-off runs equals that of runs 033, 036 and 042
(setup +0.240, +0.038 and +0.030 ns; hold +0.086 ns; 122.4, 125.4 and
125.4 mW). The third revision's run now passes the record check as well,
so 32 checks pass where run 042 gave 31. The GDS
files differ only in their header dates.

Own checks in this build
------------------------

All passed, each test rejecting its broken copy: scan shift and reset on
every netlist, floorplan and scan, the spare-cell check of each revision
(with ``--used`` on the third), the grid below met5 and the clock wiring of
the second and third, the wiring of every net and the mask check of the
third (4 routing masks changed), the equivalence of every placed netlist
and ECO round, the clipping proof (``clip``, ``unit`` and ``rest`` exit 0;
both wrong clippings exit 1 with a difference on ``llr_data``), the frozen
bench on the patched RTL (``gaps`` alone fails), the patched bench in the
four-state simulator, the feedback-width and mutant proofs, and the views'
read-back of the three revisions.
