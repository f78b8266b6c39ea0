# METAL-ONLY CHANGE, FINAL SESSION
# Reads the patched DEF in MECO_LAYOUT, checks it as the flow's final stage
# checks a layout, and writes its database and netlist: the third
# revision's, or a revision's with the response-valid clear (eco/valid.mk).
source [file join [file dirname [info script]] .. flow common.tcl]
set stage_dir $::env(MECO_LAYOUT)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $stage_dir/final.def
set block [ord::get_db_block]

# DONT_TOUCH
# DEF carries no dont_touch, so the marks of the base layout are set again:
# on every spare and tie net, except the spares that the changes use
# (MECO_USED) and the tie nets of their modules.
array set used {}
set used_file [open $::env(MECO_USED)]
while {[gets $used_file name] >= 0} {
  if {$name ne ""} {
    set used($name) 1
    regexp {^(spare_m\d+)_} $name -> module
    set used_module($module) 1
  }
}
close $used_file
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_m* $name] && ![info exists used($name)]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[regexp {^(spare_m\d+)_lo$} [$net getName] -> module] && ![info exists used_module($module)]} {
    $net setDoNotTouch 1
  }
}
puts "spares marked dont_touch: $marked, used: [array size used]"

# CHECKS
check_placement -verbose
source [file join [file dirname [info script]] .. flow check_macros.tcl]
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $stage_dir/final_antenna.rpt]
if {$antennas > 0} {
  error "the patched layout breaks $antennas antenna rules, see $stage_dir/final_antenna.rpt"
}

write_db $stage_dir/final.odb
write_verilog $stage_dir/final.v
