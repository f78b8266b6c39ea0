include = ["signoff/rdfe.limits.toml", "signoff/rdfe_power.toml"]
design = "design_eco.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# The layout judged: the last round's with the response-valid clear by default, the base with
# -D layout=build/valid/base/final
[vars]
layout = "build/valid/eco/final"

[files]
synth = "build/valid/synth/rdfe.v"
def = "$layout.def"
gds = "$layout.gds"

# SECOND REVISION
[[goal]]
figure = "period_ns"
max = 12.0193

[frozen]
start = "build/valid/base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["met5"]
reason = "the second revision is a timing ECO on the routed first revision: macros, pins, outline, clock tree and power grid stay as they are"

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
reason = "the scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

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
