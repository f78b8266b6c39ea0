source [file dirname [info script]]/common.tcl

read_db $out/4_cts.odb
read_constraints $::env(FLOW_SDC)
source [file dirname [info script]]/corners.tcl
set_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CONSTRAINTS AGAINST THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_tree_constraints

# Tracks over the reserve at the end of a route, the last figure of the
# Total row in the router's final congestion report.
proc reserve_overflow {messages} {
  set overflow ""
  foreach line [split $messages "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
  }
  if {$overflow eq ""} {
    error "the global router printed no congestion report"
  }
  return $overflow
}

# GLOBAL ROUTING
# Capacity is held back most on met1 and met2, where cell pins crowd the
# tracks. A reserve of 0.45 and 0.35 left some 60 tracks over it in the
# dense datapath of the central band, mostly on met2, while detailed routing
# closed with room to spare, so the reserve is 0.3 and 0.25.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

tee -variable messages [list global_route -congestion_report_file $out/5_route_congestion.rpt -verbose]
set first_overflow [reserve_overflow $messages]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_slew
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1

# Timing repair rebuffers the scan enable as if it were idle, so its slew is
# repaired once more, and timing after that.
repair_slew
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1
detailed_placement
tee -variable messages {global_route -end_incremental -verbose}
set overflow [reserve_overflow $messages]

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

# DETAILED ROUTING
detailed_route -output_drc $out/5_route_drc.rpt -verbose 1

set router_violations [drt::detailed_route_num_drvs]

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the stage is written first.
write_stage 5_route

# REPORTS
set antenna_count [check_antennas -report_file $out/5_route_antenna.rpt]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef $out/5_route.spef
write_timing_report 5_route
write_figures 5_route
set figures [open $out/5_route.txt a]
puts $figures "reserve_overflow_first_route $first_overflow"
puts $figures "reserve_overflow $overflow"
puts $figures "router_violations $router_violations"
puts $figures "antenna_violations $antenna_count"
close $figures
