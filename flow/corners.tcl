# SCENES
# Sourced after common.tcl, the design and its constraints. The SRAM has a
# typical view only, so it times both scenes with the constraints' 10% derate.
set slow_lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $fast_lib
define_scene slow -liberty [list $slow_lib $::env(SRAM_LIB)]
define_scene fast -liberty [list $fast_lib $::env(SRAM_LIB)]

# CHECK AFTER THE TREE
# Port delays that count from a register's clock pin make the inputs without
# a load (the AXI address bits 1:0) show as unconstrained endpoints. Those are
# allowed, as are the spare flops' tied clock pins (flow/spare_pins.tcl), and
# every other finding of check_setup stops the stage.
proc check_tree_constraints {} {
  tee -variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins} $line]} {
      set listing spare
      continue
    }
    if {$listing eq "spare" && [regexp {^\s+(\S+)$} $line -> name]} {
      if {![spare_clock_pin $name]} {
        error "timing set-up is incomplete: unclocked register pin $name"
      }
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "input"
          && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
        puts "unloaded input: $name"
        continue
      }
      error "timing set-up is incomplete: unconstrained endpoint $name"
    }
    set listing 0
    if {[regexp -nocase {warning|unconstrained|unclocked|loop} $line]} {
      error "timing set-up is incomplete: $line"
    }
  }
}

# SLEW REPAIR
# Repair leaves the nets of ports under case analysis as they are, and the
# scan enable, held at 0 in functional mode, reaches every scan flop. Its
# case is lifted for the repair and set again after it. The margin covers
# the step from estimated wires to sign-off's extraction at maximum RC. At
# 20%, a 310 um met4 net still came out at 0.517 ns at the slow corner.
proc repair_slew {} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  repair_design -slew_margin 30
  set_case_analysis 0 $scan_enable
}

# STAGE FIGURES
# Worst and total slack of each scene, and the cell area, go to NAME.txt
# as name and value, one a line, for the run record.
proc write_figures {name} {
  set figures [open $::out/$name.txt w]
  foreach scene {slow fast} {
    foreach {side label} {max setup min hold} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
      puts $figures [format "%s_wns_%s_ns %.3f" $label $scene $wns]
      puts $figures [format "%s_tns_%s_ns %.3f" $label $scene $tns]
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $figures "instances $cells"
  puts $figures [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $core_area}]]
  close $figures
}

proc write_timing_report {name} {
  set report $::out/$name.rpt
  tee -file $report -quiet {report_design_area}
  foreach scene {slow fast} {
    foreach side {max min} {
      tee -file $report -append -quiet [list report_checks -scenes $scene -path_delay $side \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end]
      tee -file $report -append -quiet [list report_checks -scenes $scene -path_delay $side \
        -group_path_count 1 -fields {slew cap fanout} -digits 3]
    }
  }
  tee -file $report -append -quiet {report_clock_skew -digits 3}
  tee -file $report -append -quiet {report_clock_latency -digits 3}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
