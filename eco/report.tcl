# Times one stage at one corner and writes its figures and failing paths.
source [file join [file dirname [info script]] common.tcl]
set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
read_stage $stage $corner
set prefix $eco_dir/${stage}_$corner

# PATH CLASSES
# A path is classed by its ends, ports and clocks first.
proc path_class {path_end} {
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  set launch [get_full_name [get_property $path_end startpoint_clock]]
  set capture [get_full_name [get_property $path_end endpoint_clock]]
  if {![string match */* $from] || ![string match */* $to]} {
    return port
  }
  if {$launch ne $capture} {
    return crossing
  }
  switch -glob -- $to {
    u_dfe.feedback_* { return dfe_feedback_sum }
    u_dfe.g_pair* { return dfe_tap_update }
    u_weight_estimator.lms_* -
    u_weight_estimator.g_finger*acc* -
    u_weight_estimator.g_finger*weight* { return lms_weight_update }
    u_weight_estimator.g_lane*_high* { return weight_multiply }
    u_finger_engine.lane_y_* { return sram_to_interpolator }
    *lock_metric* -
    u_lock_detector.* { return lock_metric }
  }
  return other
}

# PATH BREAKDOWN
# Cell and wire delay of the data path, the clock arrivals at both ends and
# the part of those arrivals that the derates add (before the common-path
# credit).
proc clock_arrival {pin side} {
  if {$pin eq "NULL" || [get_property $pin is_port]} {
    return 0.0
  }
  foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [get_property $clock_pin arrival_${side}_rise]
    }
  }
  return 0.0
}

proc breakdown {path_end side} {
  set cell 0.0
  set wire 0.0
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
      }
    }
    set previous $arrival
  }
  set other [expr {$side eq "max" ? "min" : "max"}]
  set launch [clock_arrival [get_property $path_end startpoint] $side]
  set capture [clock_arrival [get_property $path_end endpoint] $other]
  if {$side eq "max"} {
    set derate [expr {$launch * 0.05 / 1.05 + $capture * 0.05 / 0.95}]
  } else {
    set derate [expr {$launch * 0.05 / 0.95 + $capture * 0.05 / 1.05}]
  }
  list $cell $wire $launch $capture $derate
}

# FIGURES
set figures [open $prefix.txt w]
foreach {side label} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-6]]
  puts $figures [format "%s_wns_ns %.4f" $label $worst]
  puts $figures [format "%s_tns_ns %.4f" $label $total]
  puts $figures "${label}_failing_endpoints $failing"
}
set side [expr {$corner eq "fast" ? "min" : "max"}]
set groups [list input_ports [list -from [all_inputs]] output_ports [list -to [all_outputs]] \
  core_to_axi [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] \
  axi_to_core [list -from [get_clocks axi_clk] -to [get_clocks core_clk]]]
foreach {label group} $groups {
  set path_end [lindex [find_timing_paths -path_delay $side {*}$group] 0]
  puts $figures [format "%s_worst_ns %.4f" $label [get_property $path_end slack]]
}
foreach kind {slew capacitance fanout} {
  tee -variable messages -quiet [list report_check_types -max_$kind -violators]
  set count 0
  foreach line [split $messages "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  puts $figures "max_${kind}_violations $count"
}
close $figures

# ENDPOINTS NEAR THE LIMIT
# Setup at the slow corner and hold at the fast one, every endpoint under
# 0.1 ns, with its class and breakdown.
set listing [open $prefix.tsv w]
puts $listing "slack\tclass\tstart\tend\tcell\twire\tlaunch\tcapture\tderate"
foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.1] {
  lassign [breakdown $path_end $side] cell wire launch capture derate
  puts $listing [format "%.4f\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" [get_property $path_end slack] \
    [path_class $path_end] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] $cell $wire $launch $capture $derate]
}
close $listing

tee -file $prefix.rpt -quiet [list report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
  -fields {input_pins slew cap fanout} -digits 3]
