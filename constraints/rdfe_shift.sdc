# CLOCKS
# Both clock ports are driven at 25 MHz in phase during scan shift
set core_period 40.0
set axi_period 40.0

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_aclk]

set_clock_uncertainty -setup 1.2 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# Port skew between the two clock inputs, as in functional mode
set port_skew 0.1
set_clock_uncertainty -setup [expr {1.2 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {1.2 + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]

# MODE
# Scan shift holds the shift enable and the reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS, PERCENT OF THE PERIOD
set sample_in_pct 50
set tx_in_pct 50
set llr_out_pct 50
set tx_out_pct 50
set axi_pct 50
set test_pct 50

source [file join [file dirname [info script]] rdfe_common.sdc]
