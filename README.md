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

![Layout of the second revision without wires](doc/img/rdfe_overview.png)

The eight SRAMs (lilac) stand in two rows of four. Between them lie the DFE
(red), the weight estimator (green), the finger engine (blue), the sample
reader (orange) beside the SRAM columns, the register file (cyan), and the
sample writer (purple) along the south edge and beside the SRAMs. Pins are
yellow. Cells between registers are coloured by the unit of most of their
neighbours.

## Release 1.0

This is release 1.0 of the block. Both revisions are signed off. A clean
checkout of commit `cdd2e3a` rebuilt both with `make signoff`, and the
sign-off command then gave `SIGNOFF PASS` with `--release` on each: run 027
for the first revision (80 MHz) and run 029 for the second (83.2 MHz) (run
record 025). Run 028, the first `--release` run of the second revision,
failed because the command could not start its own mutant bench (`Text file
busy`), and the same run repeated unchanged passed. The first release build,
from commit `df070d4`, gave the same verdicts and figures (run record 019).
Later commits change documents and records, and add a second form of one
mutant to the mutant proof (run record 023). None touches the RTL, the
constraints or the layout.

## Targets and results

The second revision is the routed first revision after two timing ECO
rounds that resize 91 cells. Figures come from the release runs of commit
`cdd2e3a` and equal those of runs 008 (commit `c59e486`) and 015 (commit
`c86e0e6`). Paths through the SRAMs rest on their typical-only timing view
with a 10% derate, so those figures are estimates.

| Target | Specification | First revision, 80 MHz | Run | Second revision, 83.2 MHz | Run |
|---|---|---|---|---|---|
| Core clock | 12.5 ns, then 12.019 ns, at ss, 1.60 V, 100 C, 5% OCV | setup +0.311 ns, TNS 0 | 027 | setup +0.047 ns, TNS 0 | 029 |
| Hold | 50 ps uncertainty, ss and ff | +0.093 ns (ff) | 027 | +0.093 ns (ff) | 029 |
| Scan shift mode | 40 ns | setup +7.561 ns, recovery +7.073 ns, hold +0.093 ns | 027 | setup +7.560 ns, recovery +7.073 ns, hold +0.093 ns | 029 |
| Late change | by timing ECO, at most 3% of cells disturbed | | | 91 of 63,289 cells resized (0.14%), none added | 025, 029 |
| Throughput | 8 cycles per symbol | 8.0 (`FIGURE cycles_per_symbol`) | 027 | 8.0 | 029 |
| Cells | planned 38,000, limit 76,000 | 44,610 at six fingers | 027 | 44,610 | 029 |
| Utilization at the floorplan | 46% | 46.0% | 006 | same layout | |
| Outline | 2:1, die area 4,310,000 to 4,315,000 um² | 2937.56 x 1468.80 um, 4,314,688 um² | 027 | same | 029 |
| Static IR drop | 3% per rail, SRAMs at 6 mW | 0.38% (6.9 mV) | 027 | 0.39% (7.1 mV) | 029 |
| Power (workload) | none | 123.0 mW | 027 | 126.0 mW | 029 |
| DRC, LVS | clean | 0 markers, clean (SRAMs as black boxes) | 027 | same | 029 |
| Scan | 8 chains, full scan | 750 to 751 flops (core), 453 (AXI), all shift true at 25 MHz | 025 | same | 025 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, read back within 3.2 ps | 016, 025 | built, read back within 3.2 ps | 016, 025 |

Run commits: 006 `f127d73`, 008 `c59e486`, 011 and 015 `c86e0e6`, 016
`cd3a6df`, 019 to 022 `df070d4`, 025 to 029 `cdd2e3a` (`runs/runs.csv`).

## Status

Closed:

- Specification, interface, design review, reference model and generated
  cases; RTL of every unit, with the bench passing all twelve runs on the RTL
  and on both netlists.
- Constraints for both modes, synthesis, floorplan, power grid, scan,
  clock trees, routing and GDS at full size.
- The first revision at 80 MHz: `SIGNOFF PASS` (run 008), and the project's
  own scan shift, reset and floorplan checks pass.
- The second revision at 83.2 MHz: two sizing rounds on the routed first
  revision, each netlist proved equal to the RTL, `SIGNOFF PASS` (run 015)
  with the frozen check of pins, outline, clock tree, logic and met5, and the
  own checks (scan shift, reset, floorplan, grid below met5, clock wiring) on
  its netlist and DEF. The rounds and their figures are in `doc/eco.rst`. The timing ECO
  changes no RTL and no test, so `eco/` holds no patch.
- Hand-off views of both revisions (`make views REV=base|eco`), read back
  against the flat block, and integration notes in `doc/integration.rst`.
- A deterministic directed run drives the DFE feedback past the 22-bit
  bound, and a copy with a 22-bit sum fails it (`make
  check-feedback-width-test`, run record 018).
- Release 1.0: `make signoff` from a clean checkout and `--release` on both
  configurations pass (run records 019 and 025). `signoff/pending` is empty.

RTL freeze: the RTL is frozen at commit `0ade19c`. The block is flat, so
flat timing across levels does not arise.

Open:

- The cell count is 17% above the plan's 38,000 at the smallest legal
  finger count (runs 001, 002 and 009, run record 001).
- Weaknesses found and not closed (run records 018 and 023): the two
  surviving mutants of the sample reader (`position_load[0]` stuck at 1 and
  `parity_delay` without its reset) have no test that kills them. A miter
  proof by k-induction shows both unseen at every output edge that the rest
  of the design reads (`make check-mutant-proof`), but which edges those are
  is a reading of the finger engine and weight estimator, not a proof, so
  they are listed as equivalent in use rather than killed. The equivalence
  check itself could not prove the first one equivalent within two hours
  (`make check-mutant-equivalent` fails with exit status 2, a listed miss).
  485 compare points of the RTL check rest on random cycles. The equivalence
  check runs with the reference's unknown selects under dont_care: the
  parallel selects whose default arm is unknown (the AXI ready flags, the
  load and clear requests, the sample writer's gap counter and the finger
  engine's delay accumulators) and the index guards on the DFE tap bank.
  The four-state reset run is the evidence that no control output is
  unknown after reset.
- The ECO's detailed route also rewired 22 signal nets beside the changed
  cells, which were not held. No clock net changed (`make eco-check-wires`,
  `doc/eco.rst`).

## Building and testing

The test command is

    make ci

It checks that the cases match the model, runs the sign-off command on the
design description, bench, coverage and mutants, synthesizes and places the
block with its flow checks, holds the placed design to the floorplan and scan
targets, runs the scan shift and reset simulations, proves the placed netlist
equal to the RTL and runs the sign-off command's early checks on the placed
DEF. It also plays the directed feedback-width case and proves the two
surviving mutants unseen with the formal tool `sby`. It prints
`N passed, N failed`.

`make place` builds the layout through detailed placement in `build/`, and
`make final` to GDS. `make eco` runs the timing ECO rounds of the second
revision on that routed database, `make eco-eq` proves each round's netlist
and `make eco-checks` runs the own checks on it. `make views REV=base` or
`REV=eco` builds the hand-off views, and `make views-readback` reads them
back. `make signoff` rebuilds both revisions from a clean checkout, runs the
project's own checks and the views of each, and then one whole sign-off run
for each revision. The tools that each step needs, and their versions, are
listed in `tools/README.rst`. The sign-off command `signoff` must be
installed; it is the project's sign-off and only its `SIGNOFF PASS` counts
as signed off.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, ECO, integration notes |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f` lists them) |
| `tb/` | self-checking testbench and simulation models of the kit's macro and clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes; `eco/` holds the second revision's `func` |
| `eco/` | timing ECO rounds of the second revision and their make include |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view stages |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |
