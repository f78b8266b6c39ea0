# Slack of every LLR output port against its output delay at one corner of
# a stage, with the arrival at the port.
source [file join [file dirname [info script]] common.tcl]
set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
read_stage $stage $corner
set side [expr {$corner eq "fast" ? "min" : "max"}]

set report [open $::env(LLR_PORTS_OUT) w]
puts $report "port,${side}_slack_ns,arrival_ns,startpoint"
set ports [get_ports {llr_data[*] llr_valid}]
if {[llength $ports] != 25} {
  error "[llength $ports] LLR ports, not 25"
}
foreach port $ports {
  set path_end [lindex [find_timing_paths -path_delay $side -to $port] 0]
  if {$path_end eq ""} {
    error "no timed path to [get_full_name $port]"
  }
  puts $report [format "%s,%.4f,%.4f,%s" [get_full_name $port] [get_property $path_end slack] \
    [get_property [lindex [get_property $path_end points] end] arrival] [get_full_name [get_property $path_end startpoint]]]
}
close $report
