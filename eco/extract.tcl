# EXTRACTION
# OpenRCX with the kit's rules at maximum and minimum RC, and the cut
# resistances per via that the sign-off extraction sets, so that the rounds
# see the wires as sign-off will. It reads the stage's DEF.
set platform $::env(PLATFORM_DIR)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set stage $::env(ECO_DIR)/$::env(ECO_STAGE)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $stage.def
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

foreach rc {max min} {
  define_process_corner -ext_model_index 0 $rc
  extract_parasitics -ext_model_file $rules.$rc.calibre
  write_spef ${stage}_$rc.spef
}
