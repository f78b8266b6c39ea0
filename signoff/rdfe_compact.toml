include = ["signoff/rdfe_compact.limits.toml", "signoff/rdfe_compact_power.toml"]
design = "design_compact.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# The layout judged: the compact's final DEF and its GDS, with the response-valid clear
[vars]
layout = "build/valid/compact/final"

[files]
synth = "build/valid/lp_synth/rdfe.v"
def = "$layout.def"
gds = "$layout.gds"

# COMPACT DERIVATIVE
# Setup margin of 1% of the core period, as for the low-power revision
[[goal]]
figure = "setup_slack_ns"
min = 0.120

[frozen]
start = "build/valid/base/final.def"
keep = ["ports", "pin_order"]
reason = "the compact is the low-power revision in a smaller die: its ports and the order of the pins along each edge stay as in the base, while the outline, pin places and grid are its own"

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
committed = "signoff/rdfe_compact_power.toml"
built = "build/compact/pnr/rdfe_compact_power.toml"

# FAULTS
# The frozen demapper loads -32, which the patched bench never expects.
[[fault]]
name = "frozen_demapper"
build = "cp rtl/rdfe_demapper.sv build/lp/src/rtl/"
fails = "bench"
