source flow/common.tcl

read_db $out/3_place.odb
read_constraints $::env(FLOW_SDC)
source flow/corners.tcl
set_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PORT BUFFERS
buffer_ports
detailed_placement

# TRUNK
# The planned trunk: a root buffer at the clk pin, a hub in the middle of
# the central band, and five taps, one in the middle of each region of the
# core (the central gap's south and north parts, the band's west, middle
# and east). Every core_clk sink goes to its nearest tap: registers, the
# clock pins of the gates and of the SRAMs. Places are in microns.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

set clk_net [$block findNet clk]
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set root_net [trunk_buffer clk_trunk_root 1488.0 12.0 $clk_net]
set hub_net [trunk_buffer clk_trunk_hub 1465.0 600.0 $root_net]
set taps {
  clk_tap_south  1465.0  260.0
  clk_tap_north  1465.0 1210.0
  clk_tap_west    560.0  734.0
  clk_tap_middle 1465.0  734.0
  clk_tap_east   2378.0  734.0
}
set tap_nets {}
foreach {name x y} $taps {
  dict set tap_nets $name [trunk_buffer $name $x $y $hub_net]
}

foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set sink_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set sink_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest ""
  foreach {name x y} $taps {
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $nearest]
  dict incr tap_sinks $nearest
}
dict for {name count} $tap_sinks {
  puts "tap $name: $count sinks"
}
global_connect
detailed_placement

# TREES BELOW THE TAPS AND GATES
# Trees are built on the tap nets, on the net of every clock gate (those of
# both clocks) and on the AXI clock. A gate's clock pin is then a sink of
# its tap's tree, and its own registers hang on the tree built below it.
set clock_nets [dict values $tap_nets]
lappend clock_nets [$block findNet axi_aclk]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set clock_net_names {}
foreach net $clock_nets {
  lappend clock_net_names [$net getName]
}
clock_tree_synthesis -apply_ndr none -sink_clustering_size 30 -sink_clustering_max_diameter 200 \
  -clk_nets $clock_net_names
estimate_parasitics -placement
set ::clock_tree_built 1

# TRUNK RULE
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net [list $clk_net $root_net $hub_net {*}[dict values $tap_nets]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells {clk_trunk_root clk_trunk_hub clk_tap_*}]

# SPARE FLOPS
foreach inst [$block getInsts] {
  if {[regexp {^spare_m\d+_dff$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# AXI TREE BALANCE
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
if {[llength $delay_buffers]} {
  set_dont_touch $delay_buffers
}
puts [format "axi_clk delay stages: %d, core %.3f ns, axi %.3f ns at the slow corner" \
  [llength $delay_buffers] $core_arrival [mean_clock_arrival axi_clk slow]]
detailed_placement

# CONSTRAINTS AGAINST THE TREE
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_tree_constraints

# REPAIR
estimate_parasitics -placement
repair_slew
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1
repair_slew
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1

# SHIFT-MODE HOLD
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
