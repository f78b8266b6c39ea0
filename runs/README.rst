Runs
====

``runs.csv`` holds one row for every run that decided something, each with
a number of its own, and each such run has a short record beside it. A run
folded into another run's record says so in its note. ``signoff.csv`` holds
the figures of the last whole sign-off run of each revision (``rdfe``,
``rdfe_eco``, ``rdfe_meco``, ``rdfe_lp``, ``rdfe_fast`` and ``rdfe_compact``;
release 5.0 renewed its cell counts and excepted endpoints by partial
runs with ``--record``), which the sign-off command
compares later runs against.

Columns of ``runs.csv``:

=================  ============================================================
Column             Meaning
=================  ============================================================
run                number of the record
commit             commit the run was built from
stage              last stage reached (synthesis, placement, cts, eco,
                   views, checks, signoff)
fingers            ``FINGERS`` of the run
cells              synthesized cells, buffers and ties included
wns_ns, tns_ns     setup slack and total negative slack at ss_100C_1v60
hold_ns            worst hold slack over the corners that the run timed
overflow           global-route tracks over the layer reserve, last pass
drc                router and deck markers
area_um2           synthesized area with the SRAMs for a synthesis, die area
                   for a layout
utilization_pct    cells, taps and macros over the core after placement
=================  ============================================================

Placement rows are timed with estimated wires and ideal clocks, and cts
rows with estimated wires and the propagated tree. Routed rows
use the sign-off command's extraction and propagated clocks. Figures that
involve the SRAMs rest on their typical-only timing view with a 10% derate,
so they are estimates.

ECO rows time the round's database with the ECO's own OpenRCX extraction
and one corner a session, which agreed with the sign-off command within
2 ps on the base and on round 2.
