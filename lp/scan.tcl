source flow/common.tcl

read_db $out/1_floorplan.odb
read_constraints $::env(FLOW_SDC)
set_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4

source flow/scan_swap.tcl
source lp/scan_gates.tcl

# FIRST PLACEMENT
# Wire length alone; it only gives the chains their order.
set density 0.55
global_placement -density $density -skip_routability

source flow/scan_stitch.tcl

check_constraints
report_design_area
write_stage 2_scan
