# Run in the layout tool from the project root, with the flow's environment
# (PLATFORM_DIR, FLOW_DIR, FLOW_SDC, SRAM_LIB): clock insertion delay and skew
# after the tree, for each clock and for the SRAM clock pins, at both corners.
source flow/common.tcl

read_db $out/4_cts.odb
read_constraints $::env(FLOW_SDC)
source flow/corners.tcl
set_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
# Late arrival of the rising edge at a clock pin, in ns.
proc rise_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $late eq "---"} {
    return ""
  }
  return $late
}

proc summary {label times} {
  set count [llength $times]
  if {$count == 0} {
    error "no clock arrival found for $label"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $mean $low $high [expr {$high - $low}]]
}

set report [open $out/4_cts_clocks.rpt w]
puts $report [format "%-28s %6s %8s %8s %8s %8s" "clock pins, corner" pins mean min max skew]

foreach scene {slow fast} {
  # Registers, without clock gates and macros
  foreach clock {core_clk axi_clk} {
    set times {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      set gate 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      if {$gate} {
        continue
      }
      set time [rise_arrival $pin $clock $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    puts $report [summary "$clock registers, $scene" $times]
    set register_times($clock,$scene) $times
  }

  # SRAM clock pins
  set times {}
  foreach pin [get_pins {u_sram_b*.u_macro/clk0 u_sram_b*.u_macro/clk1}] {
    set time [rise_arrival $pin core_clk $scene]
    if {$time eq ""} {
      error "[get_full_name $pin] is not reached by core_clk"
    }
    lappend times $time
  }
  if {[llength $times] != 16} {
    error "expected 16 SRAM clock pins, found [llength $times]"
  }
  puts $report [summary "SRAM clk0/clk1, $scene" $times]
  set core_times $register_times(core_clk,$scene)
  set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
  set axi_times $register_times(axi_clk,$scene)
  set axi_mean [expr {[tcl::mathop::+ {*}$axi_times] / [llength $axi_times]}]
  puts $report [format "%-28s %8.3f" "SRAM mean - core mean, $scene" \
    [expr {[tcl::mathop::+ {*}$times] / 16.0 - $core_mean}]]
  puts $report [format "%-28s %8.3f" "axi mean - core mean, $scene" [expr {$axi_mean - $core_mean}]]
}
puts $report ""
close $report

# Path-based skew, with uncertainty and common path taken out
foreach scene {slow fast} {
  tee -file $out/4_cts_clocks.rpt -append -quiet [list report_clock_skew -scenes $scene -setup -digits 3]
  tee -file $out/4_cts_clocks.rpt -append -quiet [list report_clock_skew -scenes $scene -hold -digits 3]
}
