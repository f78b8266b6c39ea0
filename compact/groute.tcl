source flow/common.tcl

read_db $out/4_cts.odb
read_constraints $::env(FLOW_SDC)
source flow/corners.tcl
set_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trial $out/groute
file mkdir $trial

proc cell_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

# The last congestion table of a global route, one row a layer
proc congestion_rows {messages} {
  set rows {}
  foreach line [split $messages "\n"] {
    if {[string match {*Final congestion report*} $line]} {
      set rows {}
    }
    if {[regexp {^(li1|met\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage h v total]} {
      lappend rows [list $layer $resource $demand $usage $h $v $total]
    }
  }
  if {[llength $rows] == 0} {
    error "the global router printed no congestion report"
  }
  return $rows
}

# GLOBAL ROUTE
# The routing stage's reserve and repair, stopped before detailed routing
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set before [cell_counts]
set instances_before [llength [$block getInsts]]
tee -variable messages [list global_route -congestion_report_file $trial/congestion_first.rpt -verbose]
set first_rows [congestion_rows $messages]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_slew
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1
repair_slew
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1
detailed_placement
tee -variable messages {global_route -end_incremental -verbose}
set final_rows [congestion_rows $messages]
estimate_parasitics -global_routing

# FIGURES
set figures [open $trial/figures.txt w]
foreach {label rows} [list first $first_rows final $final_rows] {
  foreach row $rows {
    puts $figures "overflow_$label [join $row { }]"
  }
}
foreach {name command} {
  setup_slack_ns {report_worst_slack -max -digits 3}
  setup_tns_ns {report_tns -max -digits 3}
  hold_slack_ns {report_worst_slack -min -digits 3}
} {
  tee -variable messages -quiet $command
  if {![regexp {(-?[\d.]+)\s*$} [string trim $messages] -> value]} {
    error "no figure in: $messages"
  }
  puts $figures "$name $value"
}

# Instances that repair added or removed, by master
set after [cell_counts]
set changes [open $trial/repair.tsv w]
set repeaters 0
dict for {master count} $after {
  set added [expr {$count - ([dict exists $before $master] ? [dict get $before $master] : 0)}]
  if {$added != 0} {
    puts $changes "$master\t$added"
  }
  if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} $master]} {
    incr repeaters $added
  }
}
close $changes
puts $figures "instances_added [expr {[llength [$block getInsts]] - $instances_before}]"
puts $figures "repeaters_added $repeaters"
close $figures
report_checks -path_delay max -group_path_count 5 -format end > $trial/paths.rpt

# GCELL USAGE
# Capacity and usage of every gcell on each routing layer, for the map
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set usage [open $trial/usage.tsv w]
puts $usage "layer\tx0\ty0\tx1\ty1\tcapacity\tusage"
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
foreach layer_name {met1 met2 met3 met4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      puts $usage [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%s" $layer_name \
        [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
        [expr {[lindex $xs [expr {$i + 1}]] / double($dbu)}] [expr {[lindex $ys [expr {$j + 1}]] / double($dbu)}] \
        [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
    }
  }
}
close $usage

set macros [open $trial/macros.tsv w]
puts $macros "x0\ty0\tx1\ty1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $macros [format "%.2f\t%.2f\t%.2f\t%.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $macros

write_db $out/5_groute.odb
