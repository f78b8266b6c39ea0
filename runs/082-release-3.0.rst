Runs 082 and 083: release 3.0
=============================

A clean checkout of commit ``29fffd6``, with ``build`` linked to an empty
folder, ran ``make signoff``: the first four revisions as in release 2.0,
the 100 MHz grade's synthesis and layout beside the low-power revision's,
every own check, proof and view of the five layouts, one whole sign-off
run of each, one after the other, and the figures. It ended with status 0
after 189 minutes. Later commits change documents, records, the picture
target and the tools notes only.

::

  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS rdfe_meco: 33 passed; not applicable: levels
  SIGNOFF PASS rdfe_lp: 33 passed; not applicable: levels
  SIGNOFF PASS rdfe_fast: 33 passed; not applicable: levels
  figures (rdfe_fast): synth_cells=53489 cell_area_um2=6.4733e+05 power_mw=143.33 period_ns=10
    setup_slack_ns=0.19557 hold_slack_ns=0.058745

Each run passes its record check, so the figures equal those of runs 033,
036, 048, 062 and 081. The first four revisions' final DEF files and
netlists, and the grade's synthesized netlist, final DEF, final netlist and
slack by path class, are byte for byte those of the working build of runs
062 and 081.

Run 083 then ran ``signoff run signoff/rdfe_fast.toml --release`` on the
clean build with an output folder of its own:

::

  SIGNOFF PASS rdfe_fast: 33 passed; not applicable: levels
