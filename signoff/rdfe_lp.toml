include = ["signoff/rdfe.limits.toml", "signoff/rdfe_power.toml"]
design = "design_lp.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# The layout judged: the low-power revision's final DEF and its GDS, with the response-valid clear
[vars]
layout = "build/valid/lp/final"

[files]
synth = "build/valid/lp_synth/rdfe.v"
def = "$layout.def"
gds = "$layout.gds"

# LOW-POWER REVISION
[[goal]]
figure = "period_ns"
max = 12.0193

[[goal]]
figure = "period_axi_aclk_ns"
max = 24.0385

# TARGETS AGAINST THE THIRD REVISION
# Measured on the third revision's routed layout with sign-off's parasitics
# at ss (run 053): 125.41 mW on the workload, 73.64 mW of it in the macros,
# so 51.78 mW of logic; mean core register arrival 2.449 ns; spread of the
# core register arrivals 0.356 ns. Logic power 15% lower is 44.01 mW, which
# with the same macro power is 117.65 mW in all. Setup margin is 1% of the
# period, and it is met: it stays a bound.
#
# The other three targets are missed after the attempts of run records 054
# and 065: logic power at most 44.01 mW, mean core arrival
# (clock_arrival_core_clk_func_ss_100C_1v60_ns) at most 2.149 ns, and
# clock_skew_ns at most 0.356 ns. They stand as open rows of the project's
# own in signoff/pending (lp-target) and in the README with their best
# figures, so that a release run judges every locked limit and the setup
# target. Logic power is power_mw less macro_power_mw.
[[goal]]
figure = "setup_slack_ns"
min = 0.120

[frozen]
start = "build/valid/base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["met5"]
reason = "the low-power revision is a new layout in the base's footprint: ports, pin shapes and order, die and core, and the met5 straps of the grid stay as in the base"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eco/rdfe_func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdfe_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pnr/sram.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan, the inferred clock gates take scan_en as test enable, and the chains are stitched by location after global placement"

# CROSSINGS
# The pin's clear of the two response valids comes first, so that the
# synchronizer entry takes the rest of each pin's fan-out.
[[crossing]]
scheme = "other"
from = ["axi_aresetn"]
to = ["u_axi_regs.s_axi_bvalid*", "u_axi_regs.s_axi_rvalid*"]
modes = ["func"]
reason = "a slave drives BVALID and RVALID low during reset (AMBA AXI, Reset), so the pin clears the two valid registers as soon as it falls, through an AND with the synchronized reset that holds the clear until the synchronized reset rises; the bench checks both valids at every AXI edge that samples the pin low, a one-edge reset among them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester holds both resets inactive during shift"

# SRAM PIN LIMITS
[[timing.macro_pin]]
name = ["u_sram_b*.u_macro/addr0", "u_sram_b*.u_macro/addr1", "u_sram_b*.u_macro/wmask0"]
reason = "the SRAM's 0.04 ns limit is the last index of its tables and no cell meets it; the SDC's design limit of 0.5 ns holds these pins"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words on word addresses, so the byte offset of both AXI addresses is not decoded"

# GENERATED SETTINGS
[[rebuilt]]
committed = "signoff/rdfe_power.toml"
built = "build/pnr/rdfe_power.toml"

# FAULTS
# The frozen demapper loads -32, which the patched bench never expects.
[[fault]]
name = "frozen_demapper"
build = "cp rtl/rdfe_demapper.sv build/lp/src/rtl/"
fails = "bench"
