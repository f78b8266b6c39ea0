# Run in the layout tool with GATE_NETLIST, GATE_SDC, GATE_BUDGET (ns),
# SRAM_LIB and GATE_OUT set.
set libs $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_verilog $::env(GATE_NETLIST)
link_design rdfe
read_sdc $::env(GATE_SDC)

# INFERRED GATES
# The RTL's gates are instances of the gate module (u_cell); the others come
# from synthesis. Each one's clock pin arrives early by the budget, so its
# enable must meet the gate's setup check with that much to spare.
set budget $::env(GATE_BUDGET)
set gates {}
foreach cell [get_cells -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *] {
  if {![string match *u_cell [get_name $cell]]} {
    lappend gates $cell
  }
}
if {[llength $gates] == 0} {
  error "no inferred clock gate in $::env(GATE_NETLIST)"
}

set table [open $::env(GATE_OUT)/budget.csv w]
set misses [open $::env(GATE_OUT)/misses.txt w]
puts $table "gate,registers,enable_slack_ns,budget_ns,margin_ns"
set missed 0
set worst ""
set words {}
foreach gate $gates {
  set name [get_name $gate]
  set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max]
  if {[llength $paths] != 1} {
    error "no timed enable path to $name/GATE"
  }
  set slack [get_property [lindex $paths 0] slack]
  set margin [expr {$slack - $budget}]
  if {$worst eq "" || $margin < $worst} {
    set worst $margin
  }

  # Registers behind the gate, through buffers of the gated clock, and the
  # words they hold, which name them to synthesis
  set registers {}
  set nets [get_nets -of_objects [get_pins $name/GCLK]]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} {
        lappend registers [get_name $cell]
      } else {
        lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  if {[llength $registers] == 0} {
    error "clock gate $name drives no register"
  }
  puts $table [format "%s,%d,%.3f,%.3f,%.3f" $name [llength $registers] $slack $budget $margin]
  if {$margin < 0} {
    incr missed
    foreach register $registers {
      regsub {\$_.*$} $register "" word
      regsub {\[[0-9]+\]$} $word "" word
      dict set words $word 1
    }
  }
}
foreach word [dict keys $words] {
  puts $misses $word
}
close $table
close $misses
puts [format "inferred gates: %d, enables over budget: %d, least margin %.3f ns" [llength $gates] $missed $worst]
