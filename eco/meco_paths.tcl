# Times the paths through the spares of the metal-only change at one
# corner, beside the worst path of the whole block.
source [file join [file dirname [info script]] common.tcl]
set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
read_stage $stage $corner
set side [expr {$corner eq "fast" ? "min" : "max"}]
set label [expr {$corner eq "fast" ? "hold" : "setup"}]

# PATCH PINS
set used_file [open $::env(MECO_USED)]
set outputs {}
while {[gets $used_file name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name/X]
  if {[llength $pin] == 0} {
    set pin [get_pins $name/Y]
  }
  lappend outputs $pin
}
close $used_file
if {[llength $outputs] == 0} {
  error "no used spare read from $::env(MECO_USED)"
}

# WORST PATHS
set report [open $eco_dir/${stage}_patch_$corner.txt w]
puts $report [format "block_worst_%s_ns %.4f" $label [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
set worst ""
foreach pin $outputs {
  set path_end [lindex [find_timing_paths -path_delay $side -through $pin] 0]
  if {$path_end eq ""} {
    error "no timed path through [get_full_name $pin]"
  }
  set slack [get_property $path_end slack]
  puts $report [format "through %s %s_ns %.4f to %s" [get_full_name $pin] $label $slack \
    [get_full_name [get_property $path_end endpoint]]]
  if {$worst eq "" || $slack < [get_property $worst slack]} {
    set worst $path_end
    set worst_pin $pin
  }
}
puts $report [format "patch_worst_%s_ns %.4f" $label [get_property $worst slack]]
close $report
tee -file $eco_dir/${stage}_patch_$corner.rpt -quiet [list report_checks -path_delay $side -through $worst_pin \
  -fields {input_pins slew cap fanout} -digits 3]

# LIMITS
# Slew and load of every pin over its limit, with the patch's nets among them.
tee -file $eco_dir/${stage}_limits_$corner.rpt -quiet {report_check_types -max_slew -max_capacitance -violators -digits 3}
