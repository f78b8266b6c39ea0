source [file dirname [info script]]/views_common.tcl

# The reference pin of each port budget is the register nearest the mean
# clock arrival at both the slow and the fast corner, so both are loaded here.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_corner_libraries ss_100C_1v60
read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $::env(VIEWS_DB)
define_scene slow -liberty [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $::env(SRAM_LIB)]
define_scene fast -liberty [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $::env(SRAM_LIB)]
read_spef -corner slow $::env(VIEWS_SPEF_MAX)
read_spef -corner fast $::env(VIEWS_SPEF_MIN)

read_routed_constraints $::env(VIEWS_MODE_SDC)
set out $::env(VIEWS_SDC_OUT)
write_sdc -digits 6 $out.raw

# The timer names the slow library in every set_driving_cell, and a session
# of another corner has none of that name. The name is dropped, so that the
# file reads at every corner.
set file [open $out.raw]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
if {$count == 0} {
  error "no set_driving_cell line in $out.raw"
}
set file [open $out w]
puts -nonewline $file $text
close $file
