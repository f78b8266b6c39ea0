#!/usr/bin/env python3
"""Write a gate-level stand-in for rdfe with its ports, SRAM banks and about 0.5 mm2 of logic."""
import argparse
import random

CELL = "sky130_fd_sc_hd__"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

# name, inputs, outputs
LOGIC = [
    ("fa_1", ["A", "B", "CIN"], ["COUT", "SUM"]),
    ("xor3_1", ["A", "B", "C"], ["X"]),
    ("mux4_1", ["A0", "A1", "A2", "A3", "S0", "S1"], ["X"]),
    ("maj3_1", ["A", "B", "C"], ["X"]),
    ("mux2_1", ["A0", "A1", "S"], ["X"]),
    ("a222oi_1", ["A1", "A2", "B1", "B2", "C1", "C2"], ["Y"]),
    ("xor2_1", ["A", "B"], ["X"]),
    ("nand2_1", ["A", "B"], ["Y"]),
]

PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1),
    ("input", "axi_aclk", 1), ("input", "axi_aresetn", 1),
    ("input", "sample_data", 96), ("input", "sample_valid", 1),
    ("output", "llr_data", 24), ("output", "llr_valid", 1),
    ("input", "tx_in", 65), ("output", "tx_out", 65),
    ("input", "s_axi_awaddr", 12), ("input", "s_axi_awvalid", 1),
    ("output", "s_axi_awready", 1), ("input", "s_axi_wdata", 32),
    ("input", "s_axi_wstrb", 4), ("input", "s_axi_wvalid", 1),
    ("output", "s_axi_wready", 1), ("output", "s_axi_bresp", 2),
    ("output", "s_axi_bvalid", 1), ("input", "s_axi_bready", 1),
    ("input", "s_axi_araddr", 12), ("input", "s_axi_arvalid", 1),
    ("output", "s_axi_arready", 1), ("output", "s_axi_rdata", 32),
    ("output", "s_axi_rresp", 2), ("output", "s_axi_rvalid", 1),
    ("input", "s_axi_rready", 1), ("output", "irq", 1),
    ("input", "scan_en", 1), ("input", "test_mode", 1),
    ("input", "scan_in", 8), ("output", "scan_out", 8),
]


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


class Module:
    def __init__(self, name):
        self.name = name
        self.wires = []
        self.body = []
        self.count = 0

    def wire(self, stem):
        self.count += 1
        name = f"{stem.replace('/', '_')}_{self.count}"
        self.wires.append(name)
        return name

    def cell(self, master, name, pins):
        conns = ", ".join(f".{p}({n})" for p, n in pins.items())
        if "/" in name:
            name = "\\" + name + " "
        self.body.append(f"  {CELL}{master} {name} ({conns});")


def sram_wrapper():
    lines = [
        "module rdfe_sram_256x32 (clk, wr_en, wr_addr, wr_data, rd_en, rd_addr, rd_data);",
        "  input clk, wr_en, rd_en;",
        "  input [7:0] wr_addr, rd_addr;",
        "  input [23:0] wr_data;",
        "  output [23:0] rd_data;",
        "  wire csb0, csb1, tie_lo, tie_hi;",
        "  wire [31:0] dout0, dout1;",
        f"  {CELL}inv_1 u_csb0 (.A(wr_en), .Y(csb0));",
        f"  {CELL}inv_1 u_csb1 (.A(rd_en), .Y(csb1));",
        f"  {CELL}conb_1 u_tie (.HI(tie_hi), .LO(tie_lo));",
        "  assign rd_data = dout1[23:0];",
        f"  {MACRO} u_macro (.clk0(clk), .csb0(csb0), .web0(tie_lo),",
        "    .wmask0({4{tie_hi}}), .addr0(wr_addr),",
        "    .din0({{8{tie_lo}}, wr_data}), .dout0(dout0),",
        "    .clk1(clk), .csb1(csb1), .addr1(rd_addr), .dout1(dout1));",
        "endmodule",
    ]
    return "\n".join(lines)


def reset_sync():
    return "\n".join([
        "module rdfe_reset_sync (clk, rst_pin_n, test_mode, rst_sync_n);",
        "  input clk, rst_pin_n, test_mode;",
        "  output rst_sync_n;",
        "  wire stage1_q, stage2_q;",
        f"  {CELL}dfxtp_1 stage1_q_reg (.CLK(clk), .D(rst_pin_n), .Q(stage1_q));",
        f"  {CELL}dfxtp_1 stage2_q_reg (.CLK(clk), .D(stage1_q), .Q(stage2_q));",
        f"  {CELL}mux2_1 u_bypass (.A0(stage2_q), .A1(rst_pin_n), .S(test_mode), .X(rst_sync_n));",
        "endmodule",
    ])


def cloud(mod, rng, prefix, clock, reset, inputs, flops, cells, levels=8):
    """Registers and a levelled logic cloud; returns the register outputs."""
    q = [mod.wire(f"{prefix}_q") for _ in range(flops)]
    pool = list(inputs) + q
    previous = list(pool)
    unused = list(pool)
    per_level = max(1, cells // levels)
    outputs = []
    for level in range(levels):
        current = []
        rng.shuffle(unused)
        for index in range(per_level):
            master, ins, outs = rng.choice(LOGIC)
            pins = {}
            for pin in ins:
                if unused:
                    pins[pin] = unused.pop()
                elif rng.random() < 0.8:
                    pins[pin] = rng.choice(previous)
                else:
                    pins[pin] = rng.choice(pool)
            for pin in outs:
                pins[pin] = mod.wire(f"{prefix}_n")
                current.append(pins[pin])
            mod.cell(master, f"{prefix}_g{level}_{index}", pins)
        previous = current
        unused = unused + list(current)
        outputs = current
    sources = outputs + [w for w in unused if w not in outputs]
    for index, wire in enumerate(q):
        data = sources[index % len(sources)]
        mod.cell("dfrtp_1", f"{prefix}_r{index}_reg",
                 {"CLK": clock, "D": data, "RESET_B": reset, "Q": wire})
    return q


def top(rng, clusters, flops, cells):
    mod = Module("rdfe")
    port_bits = {name: bits(name, width) for _, name, width in PORTS}
    lines = []
    for direction, name, width in PORTS:
        span = "" if width == 1 else f"[{width - 1}:0] "
        lines.append(f"  {direction} {span}{name};")

    rst_core = mod.wire("rst_core_n")
    rst_axi = mod.wire("rst_axi_n")
    mod.body.append(f"  rdfe_reset_sync u_reset_sync_core (.clk(clk), .rst_pin_n(rst_n), "
                    f".test_mode(test_mode), .rst_sync_n({rst_core}));")
    mod.body.append(f"  rdfe_reset_sync u_reset_sync_axi (.clk(axi_aclk), .rst_pin_n(axi_aresetn), "
                    f".test_mode(test_mode), .rst_sync_n({rst_axi}));")

    # AXI REGISTER FILE
    axi_in = [b for n in ("s_axi_awaddr", "s_axi_awvalid", "s_axi_wdata", "s_axi_wstrb",
                          "s_axi_wvalid", "s_axi_bready", "s_axi_araddr", "s_axi_arvalid",
                          "s_axi_rready") for b in port_bits[n]]
    core_status = [mod.wire("status") for _ in range(24)]
    axi_q = cloud(mod, rng, "u_axi_regs/regs", "axi_aclk", rst_axi,
                  axi_in + core_status, flops // 2 + 150, cells // 2)
    axi_out = [b for n in ("s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid",
                           "s_axi_arready", "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid",
                           "irq") for b in port_bits[n]]
    for index, port in enumerate(axi_out):
        mod.body.append(f"  assign {port} = {axi_q[index]};")
    config = axi_q[-64:]

    # TRANSMIT PASS-THROUGH
    for index, port in enumerate(port_bits["tx_in"]):
        middle = mod.wire("tx_mid")
        mod.cell("dfrtp_1", f"u_tx_pipe/stage1_reg_{index}",
                 {"CLK": "clk", "D": port, "RESET_B": rst_core, "Q": middle})
        mod.cell("dfrtp_1", f"u_tx_pipe/stage2_reg_{index}",
                 {"CLK": "clk", "D": middle, "RESET_B": rst_core,
                  "Q": port_bits["tx_out"][index]})

    # CORE CLUSTERS, ONE CLOCK GATE EACH
    results = []
    for branch in range(4):
        samples = port_bits["sample_data"][24 * branch:24 * branch + 24] + ["sample_valid"]
        for bank in ("even", "odd"):
            gate = mod.wire("gclk")
            enable = mod.wire("cg_en")
            mod.cell("sdlclkp_4", f"u_cg_b{branch}_{bank}/u_cell",
                     {"CLK": "clk", "GATE": enable, "SCE": "scan_en", "GCLK": gate})
            write = cloud(mod, rng, f"u_writer_b{branch}_{bank}", gate, rst_core,
                          samples + config[:8], 34, 60, levels=2)
            read_data = [mod.wire("rd_data") for _ in range(24)]
            reader = cloud(mod, rng, f"u_reader_b{branch}_{bank}", "clk", rst_core,
                           read_data + config[8:16], 9 + 24, 80, levels=2)
            mod.body.append(
                f"  rdfe_sram_256x32 u_sram_b{branch}_{bank} (.clk(clk), .wr_en({write[0]}), "
                f".wr_addr({{{', '.join(write[1:9])}}}), .wr_data({{{', '.join(write[9:33])}}}), "
                f".rd_en({reader[0]}), .rd_addr({{{', '.join(reader[1:9])}}}), "
                f".rd_data({{{', '.join(read_data)}}}));")
            mod.body.append(f"  assign {enable} = {write[33]};")
            results.append(reader[9:])
    per_cluster = flops // clusters
    lane_inputs = [w for group in results for w in group]
    for cluster in range(clusters):
        sources = rng.sample(lane_inputs, 64) + rng.sample(config, 16)
        q = cloud(mod, rng, f"u_finger_{cluster}", "clk", rst_core, sources,
                  per_cluster, cells // 2 // clusters)
        results.append(q)
        lane_inputs.extend(q[:32])
    out_q = cloud(mod, rng, "u_demapper", "clk", rst_core, lane_inputs[-200:], 64, 600)
    for index, port in enumerate(port_bits["llr_data"] + ["llr_valid"]):
        mod.body.append(f"  assign {port} = {out_q[index]};")
    for index, wire in enumerate(core_status):
        mod.body.append(f"  assign {wire} = {out_q[32 + index]};")

    tie = mod.wire("scan_tie")
    mod.cell("conb_1", "u_scan_tie", {"HI": mod.wire("unused_hi"), "LO": tie})
    for port in port_bits["scan_out"]:
        mod.body.append(f"  assign {port} = {tie};")

    names = ", ".join(name for _, name, _ in PORTS)
    text = [f"module rdfe ({names});"] + lines
    text += [f"  wire {w};" for w in mod.wires]
    text += mod.body + ["endmodule"]
    return "\n".join(text)


SDC = """create_clock -name core_clk -period 12.5 [get_ports clk]
create_clock -name axi_clk -period 25.0 [get_ports axi_aclk]
set_clock_uncertainty 0.375 [get_clocks core_clk]
set_clock_uncertainty 0.75 [get_clocks axi_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set core_inputs [get_ports {sample_* tx_in* rst_n scan_in*}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready axi_aresetn}]
set_input_delay 5.0 -clock core_clk $core_inputs
set_input_delay 10.0 -clock axi_clk $axi_inputs
set_output_delay 5.0 -clock core_clk [get_ports {llr_* tx_out* scan_out*}]
set_output_delay 10.0 -clock axi_clk [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
  s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.01 [all_outputs]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--clusters", type=int, default=12)
    parser.add_argument("--flops", type=int, default=3000)
    parser.add_argument("--cells", type=int, default=22000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sdc")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    with open(args.output, "w") as out:
        out.write(sram_wrapper() + "\n\n" + reset_sync() + "\n\n")
        out.write(top(rng, args.clusters, args.flops, args.cells) + "\n")
    if args.sdc:
        with open(args.sdc, "w") as out:
            out.write(SDC)


if __name__ == "__main__":
    main()
