source [file dirname [info script]]/common.tcl

read_db $out/5_route.odb

# CHECKS
check_placement -verbose
source [file dirname [info script]]/check_macros.tcl
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

write_stage 6_final
write_verilog $out/6_final.v
