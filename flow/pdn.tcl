add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# CELL GRID
# met4 straps are cut at the macros. met5 straps run over the whole die, to
# both side edges, where the block is fed.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.6 -offset 13.8 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAM rings are on met4 and met3. via4 from the met5 straps lands on
# their vertical met4 sides.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -orient {R0 MX MY R180} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
