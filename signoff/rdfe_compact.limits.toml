# Coimbra-RDFE compact derivative sign-off limits, from the specification
# The low-power revision's function at 83.2 MHz in a smaller 2:1 die

kind = "block"
kit = "sky130hd"
cells = 76000                        # ceiling: twice the planned 38,000

[limits]
ir_drop_pct = 3.0                    # per rail

[routing]
top_layer = "met4"                   # signals on met1 to met4
top_supply_layer = "met5"            # power on met4 and met5

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.019
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 24.038
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS, FUNCTIONAL
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["tx_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["tx_out*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_symbol"   # FIGURE cycles_per_symbol, workload run
max = 8.0

# OUTLINE
# 2:1 die, at most the one from 62% starting utilization of the low-power netlist
[[goal]]
figure = "die_area_um2"
max = 3225000.0
