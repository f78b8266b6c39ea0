Runs 089 to 093: release 5.0, the response-valid clear
======================================================

The AXI slave's BVALID and RVALID are cleared by ``axi_aresetn`` at once,
through an AND with the synchronized reset (commit ``13fd031``), and every
revision takes the change in metal on its release 4.0 layout through one
spare AND gate (``eco/valid.mk``, ``doc/eco.rst``, section Response-valid
clear).

Bench
-----

The locked bench checks the rule at every AXI edge and adds a one-edge AXI
reset with a write and a read response waiting to ``reset_edges``. In the
four-state simulator (``+period_ns=12.5``) on release 4.0's RTL that run
ends ``BENCH FAIL`` with::

  MISMATCH at edge 171: axi_aresetn sampled low but bvalid 1 rvalid 1

and on the mended RTL that mismatch is gone. The same two runs there also
report the unknown ``llr_valid`` and AXI outputs just after the first
reset at edges 2 and 3, on both RTLs alike; that is the start-up race of
the frozen bench that the third revision's bench patch works round
(README, open items), not a result of the mend. The sign-off bench
(Verilator) passes all twelve runs on the mended RTL (16 of 16 items).

Run 089: the working build
--------------------------

The working build of commit ``432638e`` rebuilt the six layouts from
release 4.0's sources after the SDC comments changed. Every layout stage
ran again, and the final DEF files and netlists of all six layouts and the
three layout syntheses equal those of commit ``8c3967f`` (release 4.0,
built on the same machine) byte for byte.

``make valid`` then took the clear into each final layout:

==========  ================  =========  ====  ===========  ==================
Revision    Spare             Distance   Nets  Router       Masks changed
                              (summed)         violations
==========  ================  =========  ====  ===========  ==================
first       ``spare_m78``     624.5 um   5     0            mcon, met1 to met4
                                                            and their vias
second      ``spare_m78``     624.5 um   5     0            the same
third       ``spare_m78``     624.5 um   5     0            the same
low-power   ``spare_m77``     661.1 um   5     0            the same
grade       ``spare_m78``     658.6 um   5     0            the same
compact     ``spare_m77``     1103.9 um  5     0            the same
==========  ================  =========  ====  ===========  ==================

Each routing session held 66,814 to 81,657 nets and routed the five
changed nets in 3.1 to 4.0 s at four threads. ``make valid-checks``
passed on all six: no cell placed or sized differently, one net added,
only the five listed nets rewired and no clock net (861 to 1,338 of
them), the grid below met5 equal, every spare where the base has it with
the used one driving a load, the masks changed on routing layers alone,
and the eight scan chains tracing flop for flop as the base's; a copy
with a clock wire moved by a track fails the wiring comparison.

The clear's own timing (``make valid-timing``, own extraction, one corner
a session), the worst path through the used spare against the block's
worst:

==========  ======================  ======================
Revision    Through the spare,      Block, setup / hold
            recovery / removal
==========  ======================  ======================
first       +8.864 / +0.753 ns      +0.241 / +0.086 ns
second      +8.383 / +0.753 ns      +0.033 / +0.086 ns
third       +8.383 / +0.753 ns      +0.030 / +0.086 ns
low-power   +8.059 / +1.402 ns      +0.460 / +0.074 ns
grade       +5.830 / +1.029 ns      +0.194 / +0.059 ns
compact     +6.250 / +1.154 ns      +0.416 / +0.086 ns
==========  ======================  ======================

The worst recovery path is the pin's, from its 50% input delay through
its buffers and the wire up to the spare (about 630 um in the first three
revisions), against its one-period
bound; the worst removal path is the synchronizer's.

A whole sign-off of ``rdfe`` on that build passed every check but its
record::

  FAIL  record       15 of 16 items passed, 0 s
          fail excepted_endpoints: 5262, recorded as 5258 (within 0.02)
  SIGNOFF FAIL rdfe (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The pin's bound now also covers the two clears, so four more endpoints
are excepted. Partial runs with ``--record`` (size, constrained,
exceptions) on all six configurations renewed that count and the cell
count of each mended synthesis (commit ``d5d6b3d``); every other figure
of ``runs/signoff.csv`` stays that of the last whole run of each
revision. Partial runs of frozen, crossings, structure, equiv and size on
the other five configurations passed before that.

Run 090: the clean build
------------------------

A clean checkout of commit ``e532b6a``, with ``build`` linked to an empty
folder, ran ``make signoff`` from 05:22. Its six layouts and three layout
syntheses equal release 4.0's byte for byte, and its six layouts with the
clear equal those of run 089 (final DEF and netlist of each). The six
whole sign-offs, one after the other:

::

  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS rdfe_meco: 33 passed; not applicable: levels
  SIGNOFF PASS rdfe_lp: 33 passed; not applicable: levels
  SIGNOFF PASS rdfe_fast: 33 passed; not applicable: levels
  SIGNOFF FAIL rdfe_compact (not signed off): 32 passed; failed: electrical; not applicable: levels
    fail slew/func/ss_100C_1v60: 4 pins over; worst spare_m77_and2/A 1.315 ns (at most 0.5),
      u_reset_sync_axi.stage1_q$_DFF_P_/D 1.313 ns (at most 0.5)

Each record check passed against the renewed rows. The compact's AXI
synchronizer lies some 700 um below the slave, and its first stage's net,
driven by a ``clkbuf_2``, carried the new branch up to module 77. Commit
``7bb1d94`` has the compact tap the buffered copy of the pin nearest to the
spare (``--pin-tap nearest``: ``net27866``, a ``buf_12`` output 150 um
away); the other five layouts keep their edits, and their final DEF and
netlist are unchanged. Partial runs of electrical and slack on the
compact's new layout then passed (setup +0.417 ns).

The own checks beside the sign-offs stopped at ``valid-proof-lp``: the job
from both resets ended ``INCONCLUSIVE: budget-exhausted`` (exit 2) after
1792.4 s with 164 compare points undecided, while the paired job passed in
355.8 s. The layout synthesis' hints start their guide from release 4.0's
RTL, and the reference is the mended one; with the mended synthesis'
hints the same job passed in 30.6 s (commits ``d96d81e`` and ``87403b4``).
The paired job on the same inputs took 1270.5 s in the working build, so
the valid proofs take a budget of 3600 s (``6eae911``). The make of the
clean build therefore ended with status 2 after 137 minutes, its six
sign-offs done; the figure reports after them did not run.

Run 091: the clean checkout after the fixes
-------------------------------------------

The same checkout, moved to commit ``6cda74b``, ran the layout targets of
``make signoff`` again (no layout stage ran; the compact's clear was
routed again with the new tap, and all six layouts with the clear equal the
working build's byte for byte), then a whole sign-off of the compact and,
beside it, the own checks from ``valid-proofs`` to the end of
``signoff-checks`` with ``valid-check-compact``:

::

  SIGNOFF PASS rdfe_compact: 33 passed; not applicable: levels
  figures: synth_cells=43878 die_area_um2=3.2132e+06 wire_length_um=2.7487e+06 power_mw=122.38
    period_ns=12.019 setup_slack_ns=0.41697 hold_slack_ns=0.085706 excepted_endpoints=5262

It took 17 minutes. The own checks:

- ``valid-check-compact`` on the new compact layout: five nets changed
  (``net27866`` in place of the synchronizer's net), no clock net
  rewired, masks on routing layers alone, scan chains as the base's.
- ``valid-proofs``: every job exit 0; the low-power layout's paired job
  in 2368.9 s (its third time on the same inputs, after 355.8 and
  1270.5 s), its reset job in 23.2 s, the grade's in 440.5 and 33.9 s,
  the compact's in 429.4 and 37.5 s, and the first two revisions'
  placed jobs.
- The third revision's proof and its three wrong clippings, the frozen
  bench failing on the patched RTL in ``gaps`` alone (the record of the
  third revision holds again), its four-state bench, reports and own
  checks with ``meco-eq`` on its layout with the clear, the views of the
  first three revisions read back, and the low-power revision's own
  checks and gated share, all passed.
- The grade's proof and its rejected late read address, the views of
  the low-power revision, the grade and the compact read back, and the
  grade's and the compact's own checks, proof and rejected swapped
  address (exit 1 after 22.3 s) then passed as well: the own checks from
  ``valid-proofs`` to the end of ``signoff-checks`` ended with status 0
  after 116 minutes. ``make signoff-figures`` had not finished on the
  checkout when this was written.

The working build of ``6cda74b`` ran the same part of ``signoff-checks``
from ``meco-proof`` to its end in 55 minutes, status 0: the meco and
low-power proofs and their wrong copies, views and read-back of all six
revisions, the low-power, grade and compact own checks, the grade's proof
(paired job 1250.0 s against its budget of 1800 s, reset job 23.4 s) and
its rejected late read address, and the compact's proof (270.6 and
37.9 s) and its rejected swapped address (exit 1 after 21.7 s).

Figures of the six runs, against release 4.0's last whole runs (in
brackets). Power and IR drop rest on the SRAMs' typical-only view and are
estimates.

============  =================  ==========  ==================  ==========
Config        Setup at ss        Hold at ff  Power on workload   IR drop
============  =================  ==========  ==================  ==========
rdfe          +0.242 (+0.240)    +0.086      122.42 (122.42) mW  0.38%
rdfe_eco      +0.034 (+0.038)    +0.086      125.40 (125.40) mW  0.39%
rdfe_meco     +0.031 (+0.034)    +0.086      125.41 (125.41) mW  0.39%
rdfe_lp       +0.461 (+0.461)    +0.074      122.24 (122.24) mW  0.38%
rdfe_fast     +0.195 (+0.196)    +0.059      143.33 (143.33) mW  0.45%
rdfe_compact  +0.417 (+0.417)    +0.086      122.38 (122.38) mW  0.34%
============  =================  ==========  ==================  ==========

Wire length moves by 0.02% or less in each. The frozen checks of the second
and third revisions pass against the first and second with the clear.

Runs 092 and 093: release bars
------------------------------

On the same checkout, ``--release`` with output folders of their own::

  SIGNOFF PASS rdfe_eco: 32 passed; not applicable: levels, faults    (19 minutes)
  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults  (19 minutes)

``--release`` was not run on the third revision, the low-power revision,
the grade or the compact.

CI
--

A clean clone of ``6cda74b`` ran ``.ci/run`` with an empty ``HOME``: 28
passed, 0 failed, in 14 minutes, ``valid_base`` (the clear on the routed
base with its checks) in 129 s and ``valid_proof_base`` in 59 s. A clone of
``e532b6a`` had failed ``valid_base`` alone (27 passed), since the mask
check needs the base's GDS, which CI does not merge; ``9c46275`` names it
as a prerequisite.
