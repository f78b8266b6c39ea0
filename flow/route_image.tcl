read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# Routed layers only; the met5 straps would cover the signal wires.
set options {}
foreach layer {met5 via4} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -resolution 2.0 {*}$options $::env(IMAGE_PNG)
