source flow/common.tcl

read_db $out/3_place.odb
read_constraints $::env(FLOW_SDC)
source flow/corners.tcl
set_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PORT BUFFERS
# Each switching port gets a buffer of its own at its pin, so the port sees
# one known load and the logic one known driver.
buffer_ports
detailed_placement

# CLOCK TREES
# One tree for each clock port. The core tree takes every core register, the
# 149 clock gates and both clock pins of each SRAM, and is balanced at the
# registers through the gates, so each gate's clock pin arrives early by the
# gate's own delay. Clusters of up to 30 sinks within 200 um keep the leaf
# levels few over the wide band.
clock_tree_synthesis -apply_ndr none -sink_clustering_size 30 -sink_clustering_max_diameter 200
estimate_parasitics -placement
set ::clock_tree_built 1

# TRUNK RULE
# The nets of the first three levels below clk run furthest and carry the
# most current, so they take double width and double spacing on met3 and
# met4.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
set block [ord::get_db_block]
set level_nets [list [$block findNet clk]]
set trunk_nets 0
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match *clkbuf* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  foreach net $next {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
  set level_nets $next
}
puts "trunk nets on the double rule: $trunk_nets"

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

# SHIFT-MODE HOLD
# Functional repair holds scan_en at 0, so the shift paths between gated and
# ungated flops are not seen there. Hold is repaired once more in shift mode
# with scan_en left free, and the functional constraints are read again.
read_constraints constraints/rdfe_shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_timing_report 4_cts
write_figures 4_cts

write_stage 4_cts
