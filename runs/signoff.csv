name,figure,value
rdfe,bench_cycles_per_symbol,8
rdfe,cell_area_um2,578228
rdfe,core_area_um2,4.22148e+06
rdfe,die_area_um2,4.31469e+06
rdfe,excepted_endpoints,5262
rdfe,exceptions,8
rdfe,hold_slack_ns,0.085778
rdfe,max_delays_ns,77.5
rdfe,period_ns,12.5
rdfe,power_mw,122.419
rdfe,setup_slack_ns,0.239617
rdfe,synth_cells,44100
rdfe,timed_endpoints,29054
rdfe,wire_length_um,2.68233e+06
rdfe_compact,bench_cycles_per_symbol,8
rdfe_compact,cell_area_um2,592671
rdfe_compact,core_area_um2,3.13286e+06
rdfe_compact,die_area_um2,3.21324e+06
rdfe_compact,excepted_endpoints,5262
rdfe_compact,exceptions,8
rdfe_compact,hold_slack_ns,0.085698
rdfe_compact,max_delays_ns,76.057
rdfe_compact,period_ns,12.019
rdfe_compact,power_mw,122.378
rdfe_compact,setup_slack_ns,0.416972
rdfe_compact,synth_cells,43878
rdfe_compact,timed_endpoints,29282
rdfe_compact,wire_length_um,2.74839e+06
rdfe_eco,bench_cycles_per_symbol,8
rdfe_eco,cell_area_um2,578459
rdfe_eco,core_area_um2,4.22148e+06
rdfe_eco,die_area_um2,4.31469e+06
rdfe_eco,excepted_endpoints,5262
rdfe_eco,exceptions,8
rdfe_eco,hold_slack_ns,0.085732
rdfe_eco,max_delays_ns,76.057
rdfe_eco,period_ns,12.019
rdfe_eco,power_mw,125.403
rdfe_eco,setup_slack_ns,0.037509
rdfe_eco,synth_cells,44100
rdfe_eco,timed_endpoints,29054
rdfe_eco,wire_length_um,2.68249e+06
rdfe_fast,bench_cycles_per_symbol,8
rdfe_fast,cell_area_um2,647332
rdfe_fast,core_area_um2,4.22148e+06
rdfe_fast,die_area_um2,4.31469e+06
rdfe_fast,excepted_endpoints,5262
rdfe_fast,exceptions,8
rdfe_fast,hold_slack_ns,0.058745
rdfe_fast,max_delays_ns,70
rdfe_fast,period_ns,10
rdfe_fast,power_mw,143.333
rdfe_fast,setup_slack_ns,0.195574
rdfe_fast,synth_cells,53568
rdfe_fast,timed_endpoints,29282
rdfe_fast,wire_length_um,3.03125e+06
rdfe_lp,bench_cycles_per_symbol,8
rdfe_lp,cell_area_um2,583173
rdfe_lp,core_area_um2,4.22148e+06
rdfe_lp,die_area_um2,4.31469e+06
rdfe_lp,excepted_endpoints,5262
rdfe_lp,exceptions,8
rdfe_lp,hold_slack_ns,0.073832
rdfe_lp,max_delays_ns,76.057
rdfe_lp,period_ns,12.019
rdfe_lp,power_mw,122.237
rdfe_lp,setup_slack_ns,0.461355
rdfe_lp,synth_cells,43878
rdfe_lp,timed_endpoints,29282
rdfe_lp,wire_length_um,2.73762e+06
rdfe_meco,bench_cycles_per_symbol,8
rdfe_meco,cell_area_um2,578459
rdfe_meco,core_area_um2,4.22148e+06
rdfe_meco,die_area_um2,4.31469e+06
rdfe_meco,excepted_endpoints,5262
rdfe_meco,exceptions,8
rdfe_meco,hold_slack_ns,0.085769
rdfe_meco,max_delays_ns,76.057
rdfe_meco,period_ns,12.019
rdfe_meco,power_mw,125.413
rdfe_meco,setup_slack_ns,0.034416
rdfe_meco,synth_cells,44935
rdfe_meco,timed_endpoints,29054
rdfe_meco,wire_length_um,2.68439e+06
