# FINAL STAGE OF THE ECO
# The last round's database is checked as the flow's final stage checks the
# first revision, and written as the second revision's layout.
source [file join [file dirname [info script]] .. flow common.tcl]
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/$::env(ECO_IN).odb

# CHECKS
check_placement -verbose
source [file join [file dirname [info script]] .. flow check_macros.tcl]
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $eco_dir/final_antenna.rpt]
if {$antennas > 0} {
  error "the last round left $antennas antenna violations"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
