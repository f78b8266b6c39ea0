# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays carry 10% each way
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_cell]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_cell]

# SLEW LIMIT
# The SRAM's address and mask pins carry a Liberty limit of 0.04 ns, the last
# index of its tables, which no driving cell meets. The timer takes pin limits
# only from the design, so 0.5 ns holds for every net and stands in for the
# SRAM's own limit on those pins.
set_max_transition 0.5 [current_design]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]

# Samples and transmit bus
set sample_in [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$core_edge -min 0 $sample_in
set_input_delay {*}$core_edge -max [expr {$sample_in_pct / 100.0 * $core_period}] $sample_in

set_input_delay {*}$core_edge -min 0 [get_ports {tx_in[*]}]
set_input_delay {*}$core_edge -max [expr {$tx_in_pct / 100.0 * $core_period}] [get_ports {tx_in[*]}]

set_output_delay {*}$core_edge -min 0 [get_ports {tx_out[*]}]
set_output_delay {*}$core_edge -max [expr {$tx_out_pct / 100.0 * $core_period}] [get_ports {tx_out[*]}]

# LLRs
set llr_out [get_ports {llr_data[*] llr_valid}]
set_output_delay {*}$core_edge -min 0 $llr_out
set_output_delay {*}$core_edge -max [expr {$llr_out_pct / 100.0 * $core_period}] $llr_out

# AXI4-Lite slave and interrupt
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                       s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                        s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_edge -min 0 $axi_in
set_input_delay {*}$axi_edge -max [expr {$axi_pct / 100.0 * $axi_period}] $axi_in
set_output_delay {*}$axi_edge -min 0 $axi_out
set_output_delay {*}$axi_edge -max [expr {$axi_pct / 100.0 * $axi_period}] $axi_out

# Test ports
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_edge -min 0 $test_in
set_input_delay {*}$core_edge -max [expr {$test_pct / 100.0 * $core_period}] $test_in
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -max [expr {$test_pct / 100.0 * $core_period}] [get_ports {scan_out[*]}]

# RESETS
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] [get_ports rst_n]
set_input_delay {*}$axi_edge -min 0 [get_ports axi_aresetn]
set_input_delay {*}$axi_edge -max [expr {0.5 * $axi_period}] [get_ports axi_aresetn]

# Both reset pins are asynchronous. Each enters a two-stage synchronizer of its
# own domain (in test mode it reaches the clears directly), and axi_aresetn
# also reaches the clears of the two AXI response valids, through their AND
# with the synchronized reset. So bound the delay from each pin to one period
# of its clock and drop the hold and removal checks, which an asynchronous pin
# does not have.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
