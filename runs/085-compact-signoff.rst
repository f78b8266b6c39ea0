Runs 085 and 086: the compact derivative's layout and sign-off
==============================================================

``make compact-final`` lays out the low-power revision's synthesized
netlist (``build/lp/synth/rdfe.v``, unchanged) with the field of run
record 084: the 62% die, edge gaps of 20.24 um, channels of 45 um, a
central gap of 465.22 um, and routability-driven placement at a density of
0.50. The stages ran in 74 s on eight threads, and a second run on the
committed scripts gave the same DEF, netlist and GDS byte for byte. Run
085 is the first whole sign-off of commit ``86c9454`` and run 086 the same
with ``--record``::

  SIGNOFF FAIL rdfe_compact (not signed off): 32 passed; failed: record; not applicable: levels
  SIGNOFF PASS rdfe_compact: 32 passed; not applicable: levels, record
  figures: bench_cycles_per_symbol=8 synth_cells=43944 die_area_um2=3.2132e+06 core_area_um2=3.1329e+06
    cell_area_um2=5.9267e+05 wire_length_um=2.7484e+06 power_mw=122.38 period_ns=12.019
    setup_slack_ns=0.41697 hold_slack_ns=0.085698

Run 085 failed its record check alone, as no row for ``rdfe_compact``
existed yet. Each whole run took 21 to 22 minutes.

Layout
------

==============================  =====================  =====================
Figure                          Flow (own extraction)  Sign-off (run 086)
==============================  =====================  =====================
Setup at ss                     +0.300 ns              +0.417 ns
Hold at ss, ff                  +0.366, +0.093 ns      +0.362, +0.086 ns
Global route over the reserve   13 first, 7 final      
Router violations, antennas     0, 0                   0, 0
Routed utilization              68.42%                 68.4%
Placed cells                    86,275 with fill       66,298
Wire length                                            2,748,387 um
DRC, LVS                                               0 markers, clean
Static drop                                            0.34% (6.0 mV)
Power on the workload                                  122.38 mW
==============================  =====================  =====================

The frozen check holds the 381 signal ports and the order of the pins on
each edge against the base's final DEF. The sign-off configuration
includes only ``signoff/rdfe_compact.limits.toml`` and the compact's feed
points, and ``signoff lock`` passes.

Own checks
----------

======================================  ==========================================
Target                                  Result
======================================  ==========================================
``compact-check-floorplan``             64 passed; 61.90% at the floorplan
``compact-check-floorplan-test``        rejects a turned macro and the base's 46%
``compact-check-grid``                  passes; one met4 strap of each net added
                                        in the edge gaps, listed
``compact-check-grid-test``             rejects a met4 strap moved by one track
``compact-check-spares``                84 modules, 1,092 cells, largest distance
                                        299.4 um of 300
``compact-check-spares-test``           rejects a moved spare
``compact-check-scan``                  eight chains shift at 40 ns
``compact-check-scan-test``             rejects one gate's test enable tied low
``compact-proof``                       paired exit 0 (290 s), reset exit 0 (44 s)
``compact-proof-test``                  exit 1 at ``u_sram_b1_even.u_macro.addr1``
``views`` and ``views-readback``        built and read back (``REV=compact``)
======================================  ==========================================

Clock tree
----------

Late arrivals at ss with sign-off's parasitics (``make compact-figures``;
sign-off's midpoint of early and late in brackets), against the low-power
revision's run 062:

============================  ======================  ======================
Figure                        Low-power (run 062)     Compact (run 086)
============================  ======================  ======================
Core registers, mean          2.811 (2.677) ns        3.111 (2.962) ns
Core registers, spread        0.445 (0.424) ns        0.452 (0.430) ns
SRAM clock pins, mean         2.779 ns                3.037 ns
Core gate clock pins, mean    2.071 ns                2.373 ns
Core tree buffers, inverters  452, 501                639, 500
Levels, port to register      13                      12
Clock wire                    166,909 um              170,216 um
============================  ======================  ======================

The shorter die did not shorten the tree. It has 186 more buffers over rows
that are 41% full instead of 24%, and reaches the registers 0.29 ns later.
Hold at ff keeps +0.086 ns in both modes, 12 ps more than the low-power
revision, and no delay cell was added after routing.

Not done
--------

- The global route's reserve figure is 7, not 0 (run record 084).
- No ECO stage was run: setup and hold pass with margin after routing.
