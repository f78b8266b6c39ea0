Runs 087 and 088: release 4.0
=============================

A clean checkout of commit ``d34c063``, with ``build`` linked to an empty
folder, ran ``make signoff``. It builds the first four revisions as in
release 3.0, lays out the low-power revision, the 100 MHz grade and the
compact derivative side by side, and then runs every own check, proof and
view of the six layouts beside one whole sign-off of each, the sign-offs
one after the other. It ran for 166 minutes and stopped with status 2 at
the compact's sign-off, the last of the six::

  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS rdfe_meco: 33 passed; not applicable: levels
  SIGNOFF PASS rdfe_lp: 33 passed; not applicable: levels
  SIGNOFF PASS rdfe_fast: 33 passed; not applicable: levels
  SIGNOFF FAIL rdfe_compact (not signed off): 32 passed; failed: rebuilt; not applicable: levels
    error run: rebuilt.built: there is no file build/compact/pnr/rdfe_compact_power.toml

The compact's feed points were written by ``make compact-power-sources``
in the working build, and no rule of ``make signoff`` made them. Commit
``691478f`` has ``compact-final`` write them. The same checkout, moved to
that commit, ran ``make compact-final``, which wrote the file and changed
no layout, and the file equals the committed one. Every own check, proof
and view of the six layouts had passed before the sign-offs ended.

Byte for byte
-------------

The final DEF files and netlists of all six layouts, and the synthesized
netlists of the low-power revision and the grade, equal those of the
working build of runs 062, 081 and 086. The GDS files differ only in the
dates of their library and structure records. Each of the first five
sign-offs passes its record check, so their figures equal those of runs
033, 036, 048, 062 and 081.

Release run
-----------

Run 088 then ran ``signoff run signoff/rdfe_compact.toml --release`` on
that build with an output folder of its own, which serves as the
compact's whole sign-off of the clean build:

::

  SIGNOFF PASS rdfe_compact: 33 passed; not applicable: levels
  figures: bench_cycles_per_symbol=8 synth_cells=43944 die_area_um2=3.2132e+06 core_area_um2=3.1329e+06
    cell_area_um2=5.9267e+05 wire_length_um=2.7484e+06 power_mw=122.38 period_ns=12.019
    setup_slack_ns=0.41697 hold_slack_ns=0.085698

Its record check passes against run 086's row, and nothing is open.

The figures are run 086's. ``make signoff-figures`` wrote the clock,
gating, power and path-class figures of the last four layouts on the same
build.

Time
----

The build took 166 minutes up to the compact's sign-off, against 189 for
the five layouts of release 3.0, because the own checks now run beside the
sign-offs. The release run took 23 minutes, so the build with the
compact's sign-off comes to about 190 minutes, within the four hours
planned.
