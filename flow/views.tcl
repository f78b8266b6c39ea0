source [file dirname [info script]]/views_common.tcl

set corner $::env(VIEWS_CORNER)
read_corner_libraries $corner
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The functional constraints without set_driving_cell, or the clock port's
# driver would be counted into every arc of the model.
read_routed_constraints $::env(VIEWS_SDC)

write_timing_model -library_name rdfe_$corner -cell_name rdfe $::env(VIEWS_LIB)
