run,commit,stage,fingers,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,note
001,eaa1385,synthesis,8,48354,,,,,,1966899,,first full-size synthesis; 5694 registers
002,eaa1385,synthesis,7,48238,,,,,,1956097,,finger count sweep
003,eaa1385,placement,8,48354,0.200,0.000,0.335,,,4363117,50,die 2954.12 x 1476.96 um; 46.07% at the floorplan
004,eaa1385,placement,6,46501,-0.034,-0.034,0.231,,,4314688,50,die 2937.56 x 1468.80 um; 45.97% at the floorplan
005,5632d0d,signoff,6,44588,0.728,0.000,0.099,0,0,4314688,51.0,first route; FAIL on structure gatesim rtl record
006,f127d73,signoff,6,44610,0.311,0.000,0.093,0,0,4314688,50.8,whole sign-off; 29 pass; gatesim fail (bench reset edge)
007,70f1f72,signoff,6,44610,,,,,,,,"gate-level bench, bench, coverage and mutants on the run 006 netlists; all pass"
008,c59e486,signoff,6,44610,0.311,0.000,0.093,0,0,4314688,50.8,whole sign-off; SIGNOFF PASS (31 checks)
009,eaa1385,synthesis,6,46501,,,,,,1940409,,finger count sweep; chosen; synthesized beside run 002 and folded into record 001; numbered 009 after the fact
010,0bc4b88,signoff,6,44610,,,,,,4314688,50.8,first revision rebuilt; lock placement goals bench pass; die area goal met
011,c86e0e6,signoff,6,44610,-0.170,-0.724,0.093,0,0,4314688,50.8,second revision start: base timed at 12.019 ns; 15 endpoints fail
012,c86e0e6,eco,6,44610,-0.018,-0.029,0.093,0,0,4314688,50.8,ECO round 1 sizing; own timing; 59 cells resized
013,c86e0e6,eco,6,44610,0.046,0.000,0.093,0,0,4314688,50.8,ECO round 2 sizing; own timing; 91 cells resized against the base
014,c86e0e6,signoff,6,44610,0.047,0.000,0.093,0,0,4314688,50.8,second revision timing and frozen groups on round 2; folded into record 013
015,c86e0e6,signoff,6,44610,0.047,0.000,0.093,0,0,4314688,50.8,second revision whole sign-off; SIGNOFF PASS (31 checks)
016,cd3a6df,views,6,44610,,,,,,,,hand-off views of both revisions read back; largest port difference 3.2 ps
017,57602c8,signoff,6,44610,0.311,0.000,0.093,0,0,4314688,50.8,first revision whole sign-off with the outline goal; SIGNOFF PASS (31 checks); folded into record 010
018,361ab03,checks,6,44610,,,,,,,,feedback width check passes on RTL and fails on a 22-bit copy; mutant equivalence proof inconclusive (exit 2)
019,df070d4,signoff,6,44610,0.311,0.000,0.093,0,0,4314688,50.8,release: make signoff from a clean checkout; first revision SIGNOFF PASS (31 checks)
020,df070d4,signoff,6,44610,0.047,0.000,0.093,0,0,4314688,50.8,release: same make signoff; second revision SIGNOFF PASS (32 checks); folded into record 019
021,df070d4,signoff,6,44610,0.311,0.000,0.093,0,0,4314688,50.8,release: --release on the first revision; SIGNOFF PASS; folded into record 019
022,df070d4,signoff,6,44610,0.047,0.000,0.093,0,0,4314688,50.8,release: --release on the second revision; SIGNOFF PASS; folded into record 019
023,da34522,checks,6,44610,,,,,,,,surviving mutants proved unseen by k-induction at the reader's read edges; lane 1 mutant fails at step 6
024,c50b3a0,checks,6,44610,,,,,,,,second revision wiring: no clock net changed; 22 neighbour nets rewired; folded into record 023
025,cdd2e3a,signoff,6,44610,0.311,0.000,0.093,0,0,4314688,50.8,release rebuilt: make signoff from a clean checkout; first revision SIGNOFF PASS (31 checks)
026,cdd2e3a,signoff,6,44610,0.047,0.000,0.093,0,0,4314688,50.8,same make signoff; second revision SIGNOFF PASS (32 checks); folded into record 025
027,cdd2e3a,signoff,6,44610,0.311,0.000,0.093,0,0,4314688,50.8,--release on the first revision; SIGNOFF PASS; folded into record 025
028,cdd2e3a,signoff,6,44610,0.047,0.000,0.093,0,0,4314688,50.8,--release on the second revision; SIGNOFF FAIL: the command's mutant bench did not start (Text file busy); folded into record 025
029,cdd2e3a,signoff,6,44610,0.047,0.000,0.093,0,0,4314688,50.8,--release on the second revision repeated unchanged; SIGNOFF PASS; folded into record 025
030,ae221ca,signoff,6,44610,0.625,0.000,0.084,0,0,4314688,51.2,first spare-cell layout (240 um bins from the corner; stage uncommitted); 30 checks pass; record fails against release 1.0; replaced by equal bins
031,ae221ca,signoff,6,44610,0.144,0.000,0.084,0,0,4314688,51.2,same layout timed at 12.019 ns (--only timing); slack passes; folded into record 030
032,af31702,signoff,6,44610,-0.241,-1.951,0.084,0,0,4314688,50.8,release 1.1 base timed at 12.019 ns (--only timing); 28 endpoints fail
033,af31702,signoff,6,44610,0.240,0.000,0.086,0,0,4314688,50.8,release 1.1 first revision with 84 spare modules; whole sign-off with --record; SIGNOFF PASS (30 checks)
034,81fc86e,eco,6,44610,0.028,0.000,0.086,0,0,4314688,50.8,ECO round 1 sizing on the 1.1 base; own timing; 85 cells resized; folded into record 032
035,81fc86e,eco,6,44610,0.037,0.000,0.086,0,0,4314688,50.8,ECO round 2 sizing; own timing; 122 cells disturbed against the base; folded into record 032
036,81fc86e,signoff,6,44610,0.038,0.000,0.086,0,0,4314688,50.9,release 1.1 second revision after rounds 034 and 035; whole sign-off with --record; SIGNOFF PASS (31 checks); 121 resized and 35 moved of 64963
037,591b06c,signoff,6,44610,0.240,0.000,0.086,0,0,4314688,50.8,release 1.1 rebuilt: make signoff from a clean checkout; first revision SIGNOFF PASS (31 checks)
038,591b06c,signoff,6,44610,0.038,0.000,0.086,0,0,4314688,50.9,same make signoff; second revision SIGNOFF PASS (32 checks); folded into record 037
039,591b06c,signoff,6,44610,0.240,0.000,0.086,0,0,4314688,50.8,--release on the first revision; SIGNOFF PASS; folded into record 037
040,591b06c,signoff,6,44610,0.038,0.000,0.086,0,0,4314688,50.9,--release on the second revision; SIGNOFF PASS; folded into record 037
041,2b8c61b,signoff,6,44610,0.022,0.000,0.086,0,0,4314688,50.9,third revision first metal-only layouts (four steps); sign-off layout and timing groups with --only; electrical fails on LLR data-net slew (38 pins at 1.868 ns worst in the first step; 44 at 0.978 ns in the last)
042,d6378a9,signoff,6,44610,0.030,0.000,0.086,0,0,4314688,50.9,third revision whole sign-off with --record; SIGNOFF OPEN (31 passed; electrical pending: 15 LLR data nets over 0.5 ns slew at ss); 25 spares; 0 cells changed; masks mcon met1 via met2
043,8fd04f5,signoff,6,44610,0.240,0.000,0.086,0,0,4314688,50.8,release 1.2 rebuilt: make signoff from a clean checkout (71 min); rdfe PASS 31; rdfe_eco PASS 32; rdfe_meco OPEN 32 passed electrical pending; layouts equal release 1.1 and run 042
044,8fd04f5,signoff,6,44610,0.240,0.000,0.086,0,0,4314688,50.8,--release on the first revision; SIGNOFF PASS; folded into record 043
045,8fd04f5,signoff,6,44610,0.038,0.000,0.086,0,0,4314688,50.9,--release on the second revision; SIGNOFF PASS; folded into record 043
046,8fd04f5,signoff,6,44610,0.030,0.000,0.086,0,0,4314688,50.9,--release on the third revision; SIGNOFF FAIL (electrical open; a release allows none); folded into record 043
047,89a6297,signoff,6,44610,0.034,0.000,0.086,0,0,4314688,50.9,third revision restated with the clip after the LLR registers; reach table of 58 copies and 84 modules; one layout; sign-off timing electrical frozen and layout groups with --only pass; 24 spares; 52 nets rerouted; masks mcon to met4
048,ee99d62,signoff,6,44610,0.034,0.000,0.086,0,0,4314688,50.9,third revision whole sign-off with --record; SIGNOFF PASS (32 passed); electrical passes at every corner; 0 cells changed; signoff/pending empty
049,859592c,signoff,6,44610,0.034,0.000,0.086,0,0,4314688,50.9,--release on the third revision (working build); SIGNOFF PASS (33 passed); folded into record 050
050,859592c,signoff,6,44610,0.240,0.000,0.086,0,0,4314688,50.8,release 1.3 rebuilt: make signoff from a clean checkout (122 min); rdfe PASS 31; rdfe_eco PASS 32; rdfe_meco PASS 33; layouts equal release 1.2 and run 048
051,859592c,signoff,6,44610,0.240,0.000,0.086,0,0,4314688,50.8,--release on the first revision; SIGNOFF PASS (31 passed); folded into record 050
052,859592c,signoff,6,44610,0.038,0.000,0.086,0,0,4314688,50.9,--release on the second revision; SIGNOFF PASS (32 passed); folded into record 050
053,bf9a327,signoff,6,44610,,,,,,4314688,50.9,third revision's layout rebuilt; sign-off power and clocks with --only: 125.41 mW (51.78 mW of logic); clock figures and gated shares measured as the low-power revision's baseline
054,a9f6db6,signoff,6,43944,0.396,0.000,0.070,1,0,4314688,51.0,low-power first layout: 114 inferred gates; builder's tree with clusters of 30 within 200 um and the trunk rule; --only slack clocks power electrical pass; 122.01 mW (48.38 mW of logic); mean core arrival 2.661 ns; skew 0.446 ns
055,6e51220,signoff,6,43944,0.252,0.000,0.074,2,0,4314688,51.2,low-power with the core tree built level by level (gate copies; inverter levels; trunk rule) and power recovery; 126.11 mW (52.47 mW of logic; 13.37 mW clock); mean arrival 2.794 ns; skew 0.649 ns; electrical fails (21 trunk inputs over 0.5 ns slew)
056,ee2fd67,signoff,6,43944,,,,,,4314688,,layout of 054 with the layout tool's spend_slack setting (scratch folder); --only power: 121.16 mW (47.52 mW of logic); folded into record 054
057,ee2fd67,signoff,6,43944,,,,,,4314688,,the same with area_per_power 1 in place of spend_slack; --only power: 122.12 mW (48.48 mW of logic); folded into record 054
058,ee2fd67,signoff,6,43944,,,,,,4314688,,the same with spend_slack and placement without timing drive; --only power: 122.12 mW (48.48 mW of logic); 6176 repeaters from placement against 17212; folded into record 054
059,ee2fd67,signoff,6,43944,,,,,,4314688,,the same with spend_slack and area_per_period 0.5; --only power: 123.25 mW (49.62 mW of logic); folded into record 054
060,ee2fd67,signoff,6,43944,0.202,0.000,0.072,2,0,4314688,50.8,whole sign-off of the layout of run 056; SIGNOFF FAIL on frozen pins alone (251 pin shapes rounded by 5 nm by the pin placer) and on record; mean arrival 3.046 ns; skew 0.484 ns
061,53f39c5,signoff,6,43944,0.232,0.000,0.072,0,0,4314688,50.9,pins copied exactly; spend_slack kept; --only slack clocks power electrical pass; 122.72 mW (49.07 mW of logic); mean arrival 2.959 ns; skew 0.448 ns
062,b3ec776,signoff,6,43944,0.461,0.000,0.074,0,0,4314688,51.0,low-power revision whole sign-off with --record; SIGNOFF PASS (32 passed); 122.24 mW (48.60 mW of logic); mean arrival 2.677 ns; skew 0.423 ns; setting of 056 withdrawn
063,8994098,signoff,6,43944,0.461,0.000,0.074,0,0,4314688,51.0,same layout with the targets as goals; SIGNOFF OPEN (32 passed; open: goals power_mw mean core arrival and skew); record passes against run 062; folded into record 062
064,8994098,signoff,6,43944,0.461,0.000,0.074,0,0,4314688,51.0,clean checkout: make signoff to the low-power checks (stopped on a missing folder; rest by hand); first three revisions and the low-power layout byte for byte as before; rdfe_lp SIGNOFF OPEN as run 063
065,fdba65b,signoff,6,43944,0.156,0.000,0.082,,,4314688,,trial recover: power recovery after the tree and global-route repairs changed no cell; 48.26 mW of logic; mean arrival 2.679 ns; skew 0.433 ns; --only power slack clocks; run record 065
066,fdba65b,signoff,6,43944,0.498,0.000,0.026,,,4314688,,trial keep0: placement keeps none of its own repair; 49.13 mW of logic; mean arrival 2.743 ns; skew 0.501 ns; folded into record 065
067,fdba65b,signoff,6,43944,0.588,0.000,0.036,,,4314688,,trial keep02: placement keeps its later repair alone; 48.96 mW of logic; mean arrival 2.843 ns; skew 0.549 ns; folded into record 065
068,fdba65b,signoff,6,43944,0.457,0.000,0.039,,,4314688,,trial density70: placement density 0.70; 47.99 mW of logic; mean arrival 2.953 ns; skew 0.486 ns; folded into record 065
069,fdba65b,signoff,6,43944,0.222,0.000,0.066,,,4314688,,trial density80: placement density 0.80; 48.06 mW of logic; mean arrival 4.437 ns; skew 0.719 ns; fails port skew 0.534 ns; folded into record 065
070,fdba65b,signoff,6,43944,0.554,0.000,0.081,,,4314688,,trial workload: placement and repair priced by the workload's VCD; 48.26 mW of logic; mean arrival 3.376 ns; skew 0.501 ns; folded into record 065
071,fdba65b,signoff,6,43944,0.782,0.000,0.075,,,4314688,,trial maxskew: tree with a 0.2 ns skew bound; 51.09 mW of logic; mean arrival 3.489 ns; skew 0.374 ns; folded into record 065
072,fdba65b,signoff,6,43944,0.421,0.000,0.089,,,4314688,,trial bigcells: tree of clkbuf_8 and clkbuf_16 only; 49.29 mW of logic; mean arrival 3.635 ns; skew 0.477 ns; folded into record 065
073,fdba65b,signoff,6,43944,0.609,0.000,0.077,,,4314688,,trial ndrall: double rule on every level above the leaves; 48.65 mW of logic; mean arrival 2.699 ns; skew 0.463 ns; folded into record 065
074,ab6a185,signoff,6,43878,0.759,0.000,0.078,,,4314688,,operand-hold trial (lp/hold_trial.patch): bench passes; 188 gates; 44.08 mW of logic; mean arrival 4.035 ns; skew 0.630 ns; proof from both resets exit 1 (difference at an SRAM read address); not adopted; run record 074
075,ab6a185,signoff,6,44159,0.495,0.000,0.075,,,4314688,,operand-hold trial of the weight estimator alone: bench passes; 174 gates; 47.62 mW of logic; mean arrival 3.432 ns; skew 0.490 ns; proof exit 1 (difference at s_axi_rdata); not adopted; folded into record 074
076,f71aeb8,signoff,6,43944,0.461,0.000,0.074,0,0,4314688,51.0,release 2.0: clean checkout make signoff status 0 after 160 min; rdfe 31 rdfe_eco 32 rdfe_meco 33 rdfe_lp 33 passed; first three revisions and low-power layout byte for byte (GDS differ in date stamps only); run record 076
077,f71aeb8,signoff,6,43944,0.461,0.000,0.074,0,0,4314688,51.0,rdfe_lp --release on the working build of the same sources: SIGNOFF PASS (33 passed); figures as run 062; folded into record 076
078,dfa48ed,placement,6,53497,-0.131,-1.837,,,,4314688,51.0,100 MHz grade trial: low-power synthesis and layout stages under the 10.000 ns constraints; every path class logic-bound; at placement the LMS product (17 endpoints) and the weight multiply (24) miss by up to 0.131 ns; after the tree +0.286 ns on the placement estimate; run record 078
079,0fe912f,cts,6,53497,0.188,0.000,0.100,,,4314688,52.7,planned trunk with taps and each gate's tree built below it (fast/trunk.tcl): mean core arrival 3.594 ns against 2.829 ns at the tree stage on the placement estimate; latency 0.882 to 5.450 ns; not used; folded into record 079
080,0fe912f,signoff,6,53489,0.196,0.000,0.059,0,0,4314688,52.5,100 MHz grade whole sign-off: 32 passed; failed record only (no row for rdfe_fast yet); 143.33 mW; static drop 0.45%; folded into record 079
081,0fe912f,signoff,6,53489,0.196,0.000,0.059,0,0,4314688,52.5,100 MHz grade whole sign-off with --record; figures as run 080; run record 079
082,29fffd6,signoff,6,53489,0.196,0.000,0.059,0,0,4314688,52.5,release 3.0: clean checkout make signoff status 0 after 189 min; rdfe 31 rdfe_eco 32 rdfe_meco 33 rdfe_lp 33 rdfe_fast 33 passed; layouts byte for byte as runs 062 and 081; --release on rdfe_fast not yet judged; run record 082
083,29fffd6,signoff,6,53489,0.196,0.000,0.059,0,0,4314688,52.5,rdfe_fast --release on the clean build of run 082: SIGNOFF PASS; folded into record 082
084,86c9454,trial,6,43944,0.358,0.000,0.101,7,,3213239,,compact trials to global route at 62% and 65% (28 trials): built field at 62% (edge gaps 20.24 um, channels 45 um, routability-driven at 0.50) 7 tracks over the reserve at +0.358 ns; 65% 90 to 468 with setup missed in two of three draws; run record 084
085,86c9454,signoff,6,43944,0.417,0.000,0.086,7,0,3213239,68.4,compact layout and whole sign-off: 32 passed; failed record only (no row for rdfe_compact yet); router violations 0; 122.38 mW; static drop 0.34%; run record 085
086,86c9454,signoff,6,43944,0.417,0.000,0.086,7,0,3213239,68.4,compact whole sign-off with --record: SIGNOFF PASS with 32 checks; figures as run 085; run record 085
087,d34c063,signoff,6,43944,0.417,0.000,0.086,7,0,3213239,68.4,release 4.0: clean checkout make signoff stopped with status 2 after 166 min at the compact's rebuilt check (no rule wrote its feed points); rdfe 31 rdfe_eco 32 rdfe_meco 33 rdfe_lp 33 rdfe_fast 33 passed; six layouts byte for byte as runs 062 081 086 (GDS but for dates); run record 087
088,691478f,signoff,6,43944,0.417,0.000,0.086,7,0,3213239,68.4,rdfe_compact --release on the clean build of run 087 after the feed-point rule: SIGNOFF PASS with 33 checks; folded into record 087
089,432638e,signoff,6,44100,0.242,0.000,0.086,0,0,4314688,50.9,release 5.0 working build: six release 4.0 layouts byte for byte from the reverse patch; response-valid clear in metal on all six (5 nets each; own checks and proofs pass); rdfe whole sign-off failed record alone (excepted_endpoints 5262 against 5258); partial --record runs of the six configurations (d5d6b3d); run record 089
090,e532b6a,signoff,6,44100,0.242,0.000,0.086,0,0,4314688,50.9,release 5.0 clean checkout make signoff status 2 after 137 min: rdfe 31 rdfe_eco 32 rdfe_meco 33 rdfe_lp 33 rdfe_fast 33 passed; rdfe_compact failed electrical (1.315 ns on the spare's pin tap); own checks stopped at valid-proof-lp (reset job exit 2 after 1792 s); folded into record 089
091,6cda74b,signoff,6,43878,0.417,0.000,0.086,7,0,3213239,68.4,release 5.0 clean checkout after the compact's pin tap and the proofs' hints: rdfe_compact whole sign-off SIGNOFF PASS (33 passed); layouts with the clear equal the working build's; own checks from valid-proofs on; folded into record 089
092,6cda74b,signoff,6,44100,0.034,0.000,0.086,0,0,4314688,50.9,rdfe_eco --release on the clean checkout: SIGNOFF PASS (32 passed); folded into record 089
093,6cda74b,signoff,6,44100,0.242,0.000,0.086,0,0,4314688,50.9,rdfe --release on the clean checkout: SIGNOFF PASS (31 passed); folded into record 089
