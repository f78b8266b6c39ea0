# Trial "workload" only: the layout tool's own power test and price, which
# OpenROAD lacks.
set_power_test -input_vcd $::env(LP_TRIAL_VCD) -scope rdfe_vcd/tb/dut
set_opt_config -area_per_power 1
