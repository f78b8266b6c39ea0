# Slack by path class at the slow corner, for one stage of a layout.
# Run in the layout tool with FLOW_DIR, FLOW_SDC, SRAM_LIB, PLATFORM_DIR
# and CLASS_STAGE (3_place, 4_cts, 5_route or 6_final) set. Placement is
# timed with ideal clocks and placement wires; later stages with the
# propagated tree, and the routed stages with the stage's own extraction
# where it wrote one, or CLASS_SPEF where that is set. Writes
# classes_STAGE.tsv (one row a class) and classes_STAGE.rpt (the worst path
# of each class) to FLOW_DIR, or to CLASS_OUT where that is set.
source flow/common.tcl

set stage $::env(CLASS_STAGE)
read_db $out/$stage.odb
set_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
set tree [expr {$stage ne "3_place"}]
if {$tree} {
  set ::clock_tree_built 1
}
read_constraints $::env(FLOW_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
  set wires "extracted ([file tail $::env(CLASS_SPEF)])"
} elseif {[file exists $out/$stage.spef] && $stage ne "3_place" && $stage ne "4_cts"} {
  read_spef $out/$stage.spef
  set wires "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# PATH CLASSES
# A path is classed by its ends: ports and clock crossings first, then the
# unit and register that capture it, then paths out of the SRAMs.
proc path_class {path_end} {
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  if {![string match */* $from] || ![string match */* $to]} {
    return ports
  }
  set launch [get_full_name [get_property $path_end startpoint_clock]]
  set capture [get_full_name [get_property $path_end endpoint_clock]]
  if {$launch ne $capture} {
    return "crossing_${launch}_to_${capture}"
  }
  if {[string match u_sram_*.u_macro/* $from]} {
    return sram_read_to_interpolator
  }
  switch -glob -- $to {
    u_weight_estimator.g_lane*.lms_* -
    u_weight_estimator.lms_* -
    u_weight_estimator.g_finger*.acc_* { return lms_product_and_update }
    u_weight_estimator.g_lane*_high* { return weight_multiply }
    u_finger_engine.lane_y_* { return interpolator }
    u_sample_reader.* { return sram_read_to_interpolator }
    u_dfe.feedback_* -
    u_dfe.soft_* -
    u_dfe.dec_* -
    u_dfe.err_* { return dfe_feedback_sum_and_slicer }
    u_dfe.g_pair* -
    u_dfe.tap_* { return tap_update }
    u_weight_estimator.g_finger*.lock_metric* -
    u_weight_estimator.metric_* -
    u_weight_estimator.g_lane*.metric_* -
    u_lock_detector.* { return lock_metric }
  }
  return other
}

# PATH BREAKDOWN
# Cells and their delay, wire delay, the clock arrivals at both ends (late
# at launch, early at capture; none with ideal clocks) and the part of those
# arrivals that the 5% clock-path derates add before the common-path credit.
proc clock_arrival {pin side} {
  if {!$::tree || $pin eq "NULL" || [get_property $pin is_port]} {
    return 0.0
  }
  foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [get_property $clock_pin arrival_${side}_rise]
    }
  }
  return 0.0
}

proc breakdown {path_end} {
  set cell 0.0
  set wire 0.0
  set cells 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
        incr cells
      }
    }
    set previous $arrival
  }
  set launch [clock_arrival [get_property $path_end startpoint] max]
  set capture [clock_arrival [get_property $path_end endpoint] min]
  set derate [expr {$launch * 0.05 / 1.05 + $capture * 0.05 / 0.95}]
  list $cells $cell $wire $launch $capture $derate
}

# ALL ENDPOINTS
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1000]
if {[llength $path_ends] < 5000} {
  error "only [llength $path_ends] timed endpoints"
}
set classes {lms_product_and_update weight_multiply interpolator sram_read_to_interpolator
  dfe_feedback_sum_and_slicer tap_update lock_metric ports crossing_core_clk_to_axi_clk
  crossing_axi_clk_to_core_clk other}
set worst [dict create]
foreach class $classes {
  dict set count $class 0
  dict set failing $class 0
  dict set total $class 0.0
}
foreach path_end $path_ends {
  set class [path_class $path_end]
  if {![dict exists $count $class]} {
    error "path class $class is not listed"
  }
  set slack [get_property $path_end slack]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $path_end]
  }
  if {$slack < 0} {
    dict incr failing $class
    dict set total $class [expr {[dict get $total $class] + $slack}]
  }
}

set report_dir [expr {[info exists ::env(CLASS_OUT)] ? $::env(CLASS_OUT) : $out}]
set table [open $report_dir/classes_$stage.tsv w]
puts $table "# $stage at the slow corner, [expr {$tree ? {propagated clocks} : {ideal clocks}}], wires by $wires"
puts $table "class\tendpoints\tfailing\tworst_ns\ttns_ns\tstart\tend\tcells\tcell_ns\twire_ns\tlaunch_ns\tcapture_ns\tclock_derate_ns"
set report $report_dir/classes_$stage.rpt
file delete $report
foreach class $classes {
  if {![dict exists $worst $class]} {
    if {$class ne "other"} {
      error "no endpoint in path class $class"
    }
    continue
  }
  lassign [dict get $worst $class] slack path_end
  lassign [breakdown $path_end] cells cell wire launch capture derate
  puts $table [format "%s\t%d\t%d\t%.3f\t%.3f\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $class \
    [dict get $count $class] [dict get $failing $class] $slack [dict get $total $class] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    $cells $cell $wire $launch $capture $derate]
  tee -file $report -append -quiet [list puts "CLASS $class"]
  tee -file $report -append -quiet [list report_checks -path_delay max \
    -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
    -fields {input_pins slew cap fanout} -digits 3]
}
close $table
puts "wrote $report_dir/classes_$stage.tsv"
