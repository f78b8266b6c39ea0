Run 062: low-power revision, whole sign-off
===========================================

The low-power layout of commit ``b3ec776`` ran one whole sign-off with
``--record``, which wrote its figures to ``runs/signoff.csv`` under
``rdfe_lp``. The layout differs from run 054's only in its pin shapes,
which are now the base's to the database unit; the layout settings of runs
056 to 061 are withdrawn.

::

  SIGNOFF PASS rdfe_lp: 32 passed; not applicable: levels, record
  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        45 of 45 items passed
  PASS  faults       1 of 1 items passed
  figures: power_mw=122.24 period_ns=12.019 setup_slack_ns=0.46136 hold_slack_ns=0.073832

The equivalence check proves the clock gates as enables, against the gated
synthesis netlist, and the register check against the patched RTL passes
with the gates in place. The fault that puts the frozen demapper back in
``build/lp/src`` fails the bench, as it must. The frozen check holds ports,
pins, pin order, outline and the met5 straps against the base's final DEF.

Before and after
----------------

===================================  ==============  ==============
Figure (sign-off, 12.019 ns)         Third (048,     Low-power (062)
                                     053)
===================================  ==============  ==============
Setup at ss, func                    +0.034 ns       +0.461 ns
Setup at ss, shift                   +9.609 ns       +11.123 ns
Hold at ff, func and shift           +0.086 ns       +0.074 ns
Hold at ss                           +0.485 ns       +0.171 ns
Power on the workload                125.41 mW       122.24 mW
Logic power                          51.78 mW        48.60 mW
Mean core arrival at ss              2.449 ns        2.677 ns
Core clock skew at ss                0.356 ns        0.423 ns
Static drop                          0.39%           0.38% (6.9 mV)
Cell area                            578,459 um²     583,173 um²
Wire length                          2,684,389 um    2,737,623 um
Synthesized cells                    44,610          43,944
DRC markers, LVS                     0, clean        0, clean
===================================  ==============  ==============

Own checks of the same layout
-----------------------------

All passed, each test rejecting its broken copy:

- ``make lp-checks``: floorplan and scan check on the held outline
  (utilization at the floorplan 45.93%, reported), the grid below met5
  equal to the base's, the spare plan (84 modules, largest register
  distance 274.1 um against 300 um), the scan shift of the gated final
  netlist (8 chains, shift true), and its test with one inferred gate's
  test enable tied low, which breaks a chain;
- ``make lp-gating-report`` on the final netlist, every ungated bank with
  its reason;
- ``make views views-readback REV=lp``: the views read back within 3.3 ps of
  flat timing at ss and ff; the LLR outputs keep +4.022 ns of setup at ss;
- ``make lp-proof`` and ``lp-proof-test`` ran in a separate build folder on
  the same synthesis netlist, which the sign-off equivalence check ties to
  this layout (results and times in ``lp/proof/README.rst``).

The clock figures of the layout, with this run's slow parasitics, are in
``doc/floorplan.rst`` (section Low-power revision) against run 053's.

Run 063: the targets as goals
-----------------------------

Commit ``8994098`` wrote the revision's targets into its configuration as
goals against run 053's figures, and listed the three that miss in
``signoff/pending``. The same layout then ran one whole sign-off:

::

  OPEN  goals        6 of 9 items passed
        fail power_mw: 122.24 (at most 117.65)
        fail clock_arrival_core_clk_func_ss_100C_1v60_ns: 2.6766 (at most 2.149)
        fail clock_skew_ns: 0.42304 (at most 0.356)
  PASS  record       16 of 16 items passed
  SIGNOFF OPEN rdfe_lp (not signed off): 32 passed; open: goals; not applicable: levels

Setup at 1% of the period (+0.120 ns) passes, and every figure equals run
062's. With the goals open, ``--release`` cannot pass, so it was not run.
