lassign $argv rtl_list sram_lib out_dir sdc except_list

set fingers 8
if {[info exists env(FINGERS)] && $env(FINGERS) ne ""} { set fingers $env(FINGERS) }
set threads 8
if {[info exists env(THREADS)] && $env(THREADS) ne ""} { set threads [expr {min($env(THREADS), 8)}] }
set_thread_count $threads

# LIBRARIES
# The slow corner comes first and sets the units. The SRAM view is a run-time
# copy without the 0.04 ns pin limit, which no cell meets.
set kit $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib

# Wires come from the LEF, not from the library's wire load model
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef -library $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# CELLS
# Enable flops map only to the slow sedfxtp, latches have no scan twin, and
# scan flops are put in by the scan step after the floorplan.
set_dont_use {
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlxtp_* sky130_fd_sc_hd__dlxtn_* sky130_fd_sc_hd__dlxbp_* sky130_fd_sc_hd__dlxbn_*
    sky130_fd_sc_hd__dlrtp_* sky130_fd_sc_hd__dlrtn_* sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__dlrbn_*
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}

# REGISTERS
# Registers stay as written, constant and equal ones too, so that the sign-off
# register check can pair every one of them with the RTL.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# CLOCK GATES
# Every bank of four or more registers under one load enable gets a gate,
# with the RTL's gates as the cell. Banks whose enable missed its budget in
# an earlier pass keep their multiplexers.
set except {}
if {$except_list ne "" && [file size $except_list] > 0} {
    set except_file [open $except_list]
    set except [split [string trim [read $except_file]] "\n"]
    close $except_file
    puts "words kept ungated: [llength $except]"
}
if {[llength $except]} {
    set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 4 -except $except
} else {
    set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 4
}

# DESIGN
set rtl_files {}
set list_file [open $rtl_list]
foreach word [split [read $list_file]] {
    if {$word ne ""} { lappend rtl_files $word }
}
close $list_file
read_rtl -top rdfe -parameter FINGERS=$fingers {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# Instantiated clock gates, the SRAMs and their wrappers stay as written
set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]
set gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *]
set wrappers [get_cells -filter "ref_name == module" u_sram_*]
if {[llength $macros] != 8 || [llength $wrappers] != 8 || ![llength $gates]} {
    error "found [llength $macros] SRAMs, [llength $wrappers] SRAM wrappers and [llength $gates] clock gates"
}
set_dont_touch [concat $macros $gates $wrappers]

# SYNTHESIS
file mkdir $out_dir
file delete -force $out_dir/stages $out_dir/hints
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/rdfe.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_cell_counts -netlist $out_dir/rdfe.v -top rdfe $out_dir/cell_counts.txt
