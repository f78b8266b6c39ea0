Run 010: outline goal on the first revision
===========================================

The locked limits gained a goal on the die area at RTL freeze (between
4,310,000 and 4,315,000 um²). We rebuilt the first revision from commit
``0bc4b88`` with ``make final`` at eight threads and ran the checks that the
goal touches:

::

  PASS  lock         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  placement    4 of 4 items passed
  PASS  goals        3 of 3 items passed
  figures: bench_cycles_per_symbol=8 die_area_um2=4.3147e+06 core_area_um2=4.2215e+06 cell_area_um2=5.7442e+05

The rebuilt database gives the figures of run 008 (die 2937.56 x 1468.80 um,
4,314,688 um²), so the first revision's record stands.

Run 017 (folded into this record) repeated the whole sign-off of the first
revision with the outline goal in place, from commit ``57602c8``:

::

  PASS  goals        3 of 3 items passed
  PASS  record       16 of 16 items passed
  figures: ... die_area_um2=4.3147e+06 ... power_mw=123.01 period_ns=12.5 setup_slack_ns=0.31117 hold_slack_ns=0.092971
  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults

Every figure lies within 2% of the recorded ones, so ``runs/signoff.csv``
was not rewritten.
