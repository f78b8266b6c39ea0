read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# The supply straps would hide the cells, so the metal layers are left out
# and only cell and macro outlines and the pins are drawn.
set options {}
foreach layer {li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 2.0 {*}$options $::env(IMAGE_PNG)
