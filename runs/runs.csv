run,commit,stage,fingers,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,note
001,eaa1385,synthesis,8,48354,,,,,,1966899,,first full-size synthesis; 5694 registers
002,eaa1385,synthesis,7,48238,,,,,,1956097,,finger count sweep
002,eaa1385,synthesis,6,46501,,,,,,1940409,,finger count sweep; chosen
003,eaa1385,placement,8,48354,0.200,0.000,0.335,,,4363117,50,die 2954.12 x 1476.96 um; 46.07% at the floorplan
004,eaa1385,placement,6,46501,-0.034,-0.034,0.231,,,4314688,50,die 2937.56 x 1468.80 um; 45.97% at the floorplan
005,5632d0d,signoff,6,44588,0.728,0.000,0.099,0,0,4314688,51.0,first route; FAIL on structure gatesim rtl record
006,f127d73,signoff,6,44610,0.311,0.000,0.093,0,0,4314688,50.8,whole sign-off; 29 pass; gatesim fail (bench reset edge)
007,70f1f72,signoff,6,44610,,,,,,,,gate-level bench, bench, coverage and mutants on the run 006 netlists; all pass
008,c59e486,signoff,6,44610,0.311,0.000,0.093,0,0,4314688,50.8,whole sign-off; SIGNOFF PASS (31 checks)
