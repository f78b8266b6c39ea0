# Coimbra-RDFE

Coimbra-RDFE is the rake combiner and decision-feedback equalizer of a
quad-diversity troposcatter modem. It takes four diversity branches of 12-bit
complex samples at 20 Msps, tracks up to ten multipath fingers (six as
shipped) with 1/16-sample interpolation and a decision-directed delay-lock
loop, weights them by LMS, combines them, cancels intersymbol interference
with a 16-tap DFE and sends four 6-bit LLRs per symbol to the FEC decoder. An
AXI4-Lite slave holds the configuration. The block is one flat sky130hd
layout with eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros, at 80 MHz in the
first revision and 83.2 MHz in the second.

![Routed layout](doc/img/rdfe_route.png)

## Targets and results

The first revision (80 MHz) is signed off: the sign-off command gave
`SIGNOFF PASS` in run 008, on the layout built from commit `f127d73` (RTL of
`0ade19c`). Figures below come from that run unless the last column says
otherwise. Paths through the SRAMs rest on their typical-only timing view
with a 10% derate, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, first revision | 12.5 ns at ss, 1.60 V, 100 C, 5% OCV | setup slack +0.311 ns (ss), TNS 0 | 008 |
| Hold | 50 ps uncertainty, ss and ff | +0.093 ns (ff), +0.486 ns (ss) | 008 |
| Scan shift mode | 40 ns | setup +7.073 ns, hold +0.093 ns | 008 |
| Core clock, second revision | 12.02 ns by timing ECO | not run; needs 0.47 ns, has 0.31 ns | |
| Throughput | 8 cycles per symbol | 8.0 (`FIGURE cycles_per_symbol`) | 008, workload run |
| Cells | planned 38,000, limit 76,000 | 44,610 at six fingers | 008 |
| Utilization at the floorplan | 46% | 46.0% | 006 |
| Outline | 2:1, long side west to east | 2937.56 x 1468.80 um | 008 |
| Static IR drop | 3% per rail, SRAMs at 6 mW | 0.38% (6.9 mV) | 008 |
| Power (workload) | none | 123.0 mW | 008 |
| DRC, LVS | clean | 0 markers, clean (SRAMs as black boxes) | 008 |
| Scan | 8 chains, full scan | 750 to 751 flops (core), 453 (AXI), all shift true at 25 MHz | `make checks` on the routed netlist |

## Status

Closed:

- Specification, interface, design review, reference model and generated
  cases; RTL of every unit, with the bench passing all twelve runs on the RTL
  and on both netlists.
- Constraints for both modes, synthesis, floorplan, power grid, scan,
  clock trees, routing and GDS at full size.
- The first revision at 80 MHz: `SIGNOFF PASS`, and the project's own scan
  shift, reset and floorplan checks pass.

RTL freeze: the RTL is frozen at commit `0ade19c`. The block is flat, so
flat timing across levels does not arise.

Open:

- The second revision at 83.2 MHz. Its timing ECO on the routed database,
  the ECO sign-off configuration and the equivalence proof of each round are
  not written yet.
- The cell count is 17% above the plan's 38,000 at the smallest legal
  finger count (run records 001 and 002).
- Weaknesses found and not closed: one mutant survives because it cannot
  reach an output (run record 007), and 485 compare points of
  the RTL check rest on random cycles.

## Building and testing

The test command is

    make ci

It checks that the cases match the model, runs the sign-off command on the
design description, bench, coverage and mutants, synthesizes and places the
block with its flow checks, holds the placed design to the floorplan and scan
targets, runs the scan shift and reset simulations, proves the placed netlist
equal to the RTL and runs the sign-off command's early checks on the placed
DEF. It prints `N passed, N failed`.

`make place` builds the layout through detailed placement in `build/`, and
`make final` to GDS. `make signoff` rebuilds the whole level from a clean
checkout, runs the project's own checks on the routed netlist and then the
whole sign-off run. The
tools that each step needs, and their versions, are listed in
`tools/README.rst`. The sign-off command `signoff` must be installed; it is
the project's sign-off and only its `SIGNOFF PASS` counts as signed off.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f` lists them) |
| `tb/` | self-checking testbench and simulation models of the kit's macro and clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan and placement stages |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |
