Run 064: clean rebuild with the low-power revision
==================================================

A clean checkout of commit ``8994098``, with ``build`` linked to an empty
folder, ran ``make signoff``. It rebuilt synthesis, the first revision to
GDS, the ECO rounds of the second, the metal-only stage of the third with
its proof, benches and views, and the low-power synthesis and layout. It
stopped after 49 minutes at ``lp-check-floorplan``, whose report folder did
not exist yet in a fresh build. Commit ``de39525`` makes the folder first.
The rest of the recipe then ran by hand on the same build, each step with
status 0:

::

  make lp-gate-budget-test lp-checks lp-gating-report-test
  make -j2 lp-proof            block exit 0 after 286 s, reset 49 s, both demapper jobs 0.3 s
  make -j2 lp-proof-test       the three wrong clippings rejected (74 s, 81 s, exit 2 after 230 s)
  make views views-readback REV=lp
  signoff run signoff/rdfe_lp.toml --out build/signoff/rdfe_lp
    SIGNOFF OPEN rdfe_lp (not signed off): 32 passed; open: goals; not applicable: levels

Changing ``lp/lp.mk`` rebuilt the low-power sources, synthesis and layout
once more in this build. The sign-off runs of the first three revisions and
``make lp-figures``, which reads the third revision's sign-off parasitics,
were not run.

Same files
----------

================================================  ==========================================
Files                                             Equal, byte for byte, to
================================================  ==========================================
``synth/rdfe.v``, ``pnr/1_floorplan.def``,        the working build of release 1.3's commit
``pnr/3_place.def``, ``pnr/6_final.def`` and      ``bf9a327`` (run 053), whose files record
``.v``, ``eco/final.def`` and ``.v``,             050 found equal to release 1.2 and run 048
``meco/layout/final.def`` and ``.v``,
``meco/synth/rdfe.v``, reach table, spare map,
edits
``lp/synth/rdfe.v``, ``lp/pnr/6_final.def`` and   run 062
``.v``
================================================  ==========================================

So the change to the floorplan script, which takes a held outline height
and pin list only when a revision asks for them, leaves the earlier
revisions as they were. The low-power sign-off run gave every figure of
run 063 (only the bench's own run time differs), and the clock figures of
its layout with its own parasitics equal those of run 062 in every line.
