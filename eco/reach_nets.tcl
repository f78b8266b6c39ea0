# Driver, load and slew of the nets that a metal-only patch may tap, at one
# corner of a stage, for eco/reach.py.
source [file join [file dirname [info script]] common.tcl]
set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
read_stage $stage $corner

# NETS
set names {}
set listed [open $::env(REACH_NETS)]
while {[gets $listed line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $listed
if {[llength $names] == 0} {
  error "no net read from $::env(REACH_NETS)"
}

# FIGURES
# The driver's input slew is the worst over its input pins (the clock pin
# of a register), at which eco/reach.py reads the Liberty tables.
set out [open $::env(REACH_OUT) w]
puts $out "net,driver,cell,input_slew_ns,capacitance_pf,slew_ns,pins"
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "no net $name in stage $stage"
  }
  set driver ""
  set worst 0.0
  set pins [get_pins -of_objects $net]
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    error "net $name has no driver"
  }
  set inst [get_property $driver instance]
  set input 0.0
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  if {[get_property $inst is_sequential]} {
    set inputs [get_pins -of_objects $inst -filter "is_clock == 1"]
  }
  foreach pin $inputs {
    set input [expr {max($input, [get_property $pin slew_max])}]
  }
  puts $out [format "%s,%s,%s,%.4f,%.5f,%.4f,%d" $name [get_full_name $driver] \
    [get_property [get_property $inst liberty_cell] name] $input [get_property $net capacitance] $worst [llength $pins]]
}
close $out
