source [file dirname [info script]]/common.tcl

read_db $out/3_place.odb
read_constraints $::env(FLOW_SDC)
source [file dirname [info script]]/corners.tcl
set_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PORT BUFFERS
# Each switching port gets a buffer of its own at its pin, so the port sees
# one known load and the logic one known driver.
buffer_ports
detailed_placement

# CLOCK TREES
# One tree for each clock port. The core tree takes every core register and
# both clock pins of each SRAM.
clock_tree_synthesis -apply_ndr none
estimate_parasitics -placement
set ::clock_tree_built 1

# SPARE FLOPS
# The tree builder stops on a dont_touch flop, so the spare flops are marked
# only once the trees stand. Repair then leaves them as they are, like the
# other spares, which are marked when they are inserted.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_m\d+_dff$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops marked dont_touch: $spare_flops"

# AXI TREE BALANCE
# The AXI tree is far shallower than the core tree. Paths between the two
# clocks are timed as ordinary paths, so clock buffers go in ahead of the AXI
# tree until its mean register arrival at the slow corner is within half a
# stage of the core tree's. The buffers are kept from later repair.
# mean_clock_arrival comes from the sign-off helper that the SDC sources.
set axi_root [get_nets -of_objects [get_ports axi_aclk]]
set core_arrival [mean_clock_arrival core_clk slow]
set stage_delay 0.0
set delay_buffers {}
for {set stage 0} {$stage < 30} {incr stage} {
  set axi_arrival [mean_clock_arrival axi_clk slow]
  set gap [expr {$core_arrival - $axi_arrival}]
  if {$gap < $stage_delay / 2.0 || $gap <= 0.0} {
    break
  }
  lappend delay_buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net $axi_root \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  estimate_parasitics -placement
  set stage_delay [expr {[mean_clock_arrival axi_clk slow] - $axi_arrival}]
}
set_dont_touch $delay_buffers
puts [format "axi_clk delay stages: %d, core %.3f ns, axi %.3f ns at the slow corner" \
  [llength $delay_buffers] $core_arrival [mean_clock_arrival axi_clk slow]]
detailed_placement

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the mean register arrival, so the SDC is read
# again once the trees stand.
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_tree_constraints

# REPAIR
estimate_parasitics -placement
repair_slew
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1

# Timing repair rebuffers the scan enable as if it were idle, so its slew is
# repaired once more, and timing after that.
repair_slew
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_timing_report 4_cts
write_figures 4_cts

write_stage 4_cts
