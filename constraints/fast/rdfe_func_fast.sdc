# CLOCKS
# The 100 MHz grade: the core clock at 10.000 ns and the AXI clock at half
# its rate, 20.000 ns, synchronous and in phase as in the earlier revisions
set core_period 10.000
set axi_period 20.000

create_clock -name core_clk -period $core_period [get_ports clk]

# The AXI clock is divided outside and rises with every second core edge, so
# it is defined on its own port in phase with core_clk. Paths between the two
# are timed as ordinary paths.
create_clock -name axi_clk -period $axi_period [get_ports axi_aclk]

# Uncertainty stays at the locked floors, 0.375 ns and 0.75 ns, which lie
# above 3% of the new periods (0.300 and 0.600 ns)
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# The two clock ports may arrive up to 100 ps apart at the block's edge, a
# chip-level bound from the integration notes, so paths between the clocks
# carry it on top of their own uncertainty, both ways.
set port_skew 0.1
set_clock_uncertainty -setup [expr {0.75 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {0.375 + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]

# MODE
# Functional mode runs with scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS, PERCENT OF THE PERIOD
# The shares of the earlier revisions, applied to the new periods
set sample_in_pct 40
set tx_in_pct 50
set llr_out_pct 45
set tx_out_pct 50
set axi_pct 50
set test_pct 50

source [file join [file dirname [info script]] .. rdfe_common.sdc]
