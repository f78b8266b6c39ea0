source [file dirname [info script]]/common.tcl

read_db $out/2_scan.odb
read_constraints $::env(FLOW_SDC)
set_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
check_constraints

# GLOBAL PLACEMENT
# The cells take about a fifth of the free core, so a target of 0.55 keeps
# each cluster open enough to route on met1 to met4 after repair and the tree.
set density 0.55
global_placement -timing_driven -density $density

# REPAIR
estimate_parasitics -placement
repair_design

# SPARE CELLS
# Inserted after global placement and its repair, so that detailed
# placement legalizes them with the rest.
source [file dirname [info script]]/spares.tcl

# conb_1 abutting some cells breaks npc.2, so it gets a site of room each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
source [file dirname [info script]]/check_macros.tcl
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
