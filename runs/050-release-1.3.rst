Run 050: release 1.3 rebuilt from a clean checkout
==================================================

A clean checkout of commit ``859592c``, with ``build`` linked to an empty
folder, ran ``make signoff``: synthesis, the first revision to GDS, the ECO
rounds of the second, the reach table, spare map and metal-only stage of
the third with its patched sources, cases and synthesis, every own check of
the three, the clipping proof and its three wrong clippings, both benches
of the third revision, the views of all three read back, and one whole
sign-off run of each revision. It ended with status 0 after 122
minutes. Later commits change documents and records only.

::

  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS rdfe_meco: 33 passed; not applicable: levels

Release runs
------------

Each configuration ran with ``--release`` and its own ``--out``, one after
the other:

===  ==========  ======================  ======================================
Run  Revision    Build                   Verdict
===  ==========  ======================  ======================================
049  rdfe_meco   working build of        SIGNOFF PASS, 33 passed
                 ``859592c``
052  rdfe_eco    this clean build        SIGNOFF PASS, 32 passed
051  rdfe        this clean build        SIGNOFF PASS, 31 passed
===  ==========  ======================  ======================================

Run 049 was made before this rebuild, on the working build of the same
commit, whose third-revision files this rebuild reproduces byte for byte
(below). The second revision ran before the first.

Same layouts
------------

==================================  ==========================================
Files                               Equal to
==================================  ==========================================
synthesis, first revision's final   release 1.2 (run 043): ``synth/rdfe.v``,
DEF and netlist, second revision's  ``pnr/6_final.def``, ``pnr/6_final.v``,
final DEF and netlist               ``eco/final.def``, ``eco/final.v``
third revision's reach table,       run 048: ``meco/reach/table.csv``,
spare map, connection edits,        ``meco/layout/spare_map.csv``,
patched DEF and netlist, synthesis  ``edits.txt``, ``final.def``,
of the patched RTL                  ``final.v``, ``meco/synth/rdfe.v``
==================================  ==========================================

So the first and second revisions are those of releases 1.1 and 1.2,
unchanged by the third revision's files, and the third is the layout of
run 048. Every figure of the three sign-off runs equals that of runs 033, 036 and
048 (setup +0.240, +0.038 and +0.034 ns; hold +0.086 ns; 122.4, 125.4 and
125.4 mW). The third revision's run passes the record check against run
048 as well, so 33 checks pass.

Own checks in this build
------------------------

All passed, each test rejecting its broken copy: scan shift and reset on
every netlist, floorplan and scan, the spare-cell check of each revision
(with ``--used`` on the third), the grid below met5 and the clock wiring of
the second and third, the third revision's wiring of every net (52 listed
nets, 0 of 861 clock nets), its scan trace equal to the second revision's
and its mask check (8 routing layers changed), the equivalence of every
placed netlist and ECO round, the clipping proof (``block`` exit 0 after
1276 s, ``reset`` exit 0 after 34 s) and its three wrong clippings (exit
1, 1 and 2 as required, with the difference on ``llr_data[6]``,
``llr_data[12]`` and the four bit-0 LLR registers), the frozen bench on the
patched RTL (``gaps`` alone fails), the patched bench in the four-state
simulator (12 runs), the feedback-width and mutant proofs, and the views'
read-back of the three revisions (within 4.1, 4.1 and 3.4 ps of flat
timing). The third revision's views time the LLR outputs with the clip:
``llr_data[6]`` has +2.425 ns of setup at ss in the views against +2.450
ns flat.

Release 1.2 stays buildable from ``8fd04f5``, which none of this changes.
