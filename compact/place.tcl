source flow/common.tcl

read_db $out/2_scan.odb
read_constraints $::env(FLOW_SDC)
set_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
check_constraints

# GLOBAL PLACEMENT
# The cells take two fifths of the free core and crowd where the band meets
# the central gap, so the placer also spreads them by routing demand there.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set density $::env(COMPACT_DENSITY)
set options [list -timing_driven -density $density -random_seed $::env(COMPACT_SEED)]
if {$::env(COMPACT_ROUTABILITY)} {
  lappend options -routability_driven -routability_target_rc_metric $::env(COMPACT_RC_TARGET)
}
if {$::env(COMPACT_PADDING) > 0} {
  set_placement_padding -global -left $::env(COMPACT_PADDING) -right $::env(COMPACT_PADDING)
}
global_placement {*}$options

# REPAIR
estimate_parasitics -placement
repair_design

# SPARE CELLS
# Inserted after global placement and its repair, so that detailed
# placement legalizes them with the rest.
source flow/spares.tcl

# conb_1 abutting some cells breaks npc.2, so it gets a site of room each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
source flow/check_macros.tcl
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
check_constraints
set report $out/3_place.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_stage 3_place
write_verilog $out/3_place.v
