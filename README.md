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

Figures come from the runs named in the last column (see `runs/`), on commit
`eaa1385` unless the run says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, first revision | 12.5 ns at ss, 1.60 V, 100 C | placement: WNS -0.034 ns, TNS -0.034 ns (estimated wires, ideal clocks) | 004 |
| Core clock, second revision | 12.02 ns by timing ECO | not run | |
| Hold | 50 ps uncertainty, ss and ff | placement, ss: +0.231 ns | 004 |
| Throughput | 8 cycles per symbol | 8.0 (`FIGURE cycles_per_symbol`) | bench, workload run |
| Cells | planned 38,000, limit 76,000 | 46,501 at six fingers | 002 |
| Utilization at the floorplan | 46% | 45.97% | 004 |
| Outline | 2:1, long side west to east | 2937.56 x 1468.80 um | 004 |
| Static IR drop | 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the rest not run | CI |

## Status

Closed:

- Specification, interface, design review, reference model and generated
  cases.
- RTL of every unit, with the bench passing all twelve runs against the model.
- Constraints for both modes, synthesis, floorplan, power grid, scan
  insertion and placement at full size.

Open:

- Clock trees, routing, GDS and a whole sign-off run.
- The second revision (timing ECO to 83.2 MHz).

The RTL is not frozen yet.

## Building and testing

The test command is

    make ci

It checks that the cases match the model, runs the sign-off command on the
design description, bench, coverage and mutants, synthesizes and places the
block with its flow checks, holds the placed design to the floorplan and scan
targets, proves the placed netlist equal to the RTL and runs the sign-off
command's early checks on the placed DEF. It prints `N passed, N failed`.

`make place` builds the layout through detailed placement in `build/`. The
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
