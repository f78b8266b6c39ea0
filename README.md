# Coimbra-RDFE

Coimbra-RDFE is the rake combiner and decision-feedback equalizer of a
quad-diversity troposcatter modem. It takes four diversity branches of 12-bit
complex samples at 20 Msps, tracks up to ten multipath fingers (six as
shipped) with 1/16-sample interpolation and a decision-directed delay-lock
loop, weights them by LMS, combines them, cancels intersymbol interference
with a 16-tap DFE and sends four 6-bit LLRs per symbol to the FEC decoder. An
AXI4-Lite slave holds the configuration. The block is one flat sky130hd
layout with eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros, at 80 MHz in the
first revision and 83.2 MHz in the second. The third revision is the second
with its LLRs clipped symmetrically to -31..+31, a change made in metal
alone through the spare cells. The low-power revision is a new layout of
the third revision's function at 83.2 MHz, in the same footprint, with
clock gates added by synthesis. The 100 MHz grade is the low-power
revision synthesized and laid out again for a 10.000 ns core clock, a
drop-in part with the same function, ports, footprint and test interface.
The compact derivative is the low-power revision's netlist laid out in a
2:1 die a quarter smaller, for chips that give the modem a smaller slot.
In every revision the AXI slave clears its response valids as soon as
`axi_aresetn` is low, a change made in metal on each layout (release 5.0).

![Layout of the second revision without wires](doc/img/rdfe_overview.png)

The eight SRAMs (lilac) stand in two rows of four. Between them lie the DFE
(red), the weight estimator (green), the finger engine (blue), the sample
reader (orange) beside the SRAM columns, the register file (cyan), and the
sample writer (purple) along the south edge and beside the SRAMs. Pins are
yellow. Cells between registers are coloured by the unit of most of their
neighbours. Each black square is one of the 84 modules of tied-off spare
cells, drawn larger than it is (a module is 28.5 x 5.4 um).

## Release 5.0

Release 5.0 mends the AXI slave's reset in every revision. The AXI
protocol has a slave drive BVALID and RVALID low during reset, and up to
release 4.0 both fell only with the synchronized reset, after the second
`axi_aclk` edge that samples `axi_aresetn` low. Now the pin clears the two
registers itself, through an AND with the synchronized reset, so both are
0 at the first edge that samples the pin low and stay 0 until the AXI
reset ends (*Coimbra-RDFE interface*, Reset timing). The ready outputs,
`irq`, the register file and the requests to the core keep their edges.
The locked bench checks the rule in every run, and its `reset_edges` run
adds a one-edge AXI reset with a write and a read response waiting: it
fails on release 4.0's RTL (`axi_aresetn sampled low but bvalid 1 rvalid
1`) and passes on the mended RTL.

No layout is made anew. The build makes the six layouts of release 4.0
from release 4.0's sources, which it gets by taking `eco/valid/rtl.patch`
back on copies of the RTL, and they come out byte for byte as release
4.0's. Each final layout then takes the mend in metal alone, through one
spare AND gate: five nets change, no cell is added, moved or resized, no
clock net is rewired, and the masks differ on mcon, met1 to met4 and their
vias only (`doc/eco.rst`, section Response-valid clear). Every ECO and
metal-only stage of the earlier releases therefore still runs in the
build, and none of their scripts left it.

Sign-off of the six layouts with the clear, one whole run each in the
clean build of run 090 (run record 089, commit `e532b6a`), the compact's
in run 091 on the same checkout at commit `6cda74b`, after its tap moved
(below), against the last whole runs of release 4.0's layouts. Power and IR drop rest on the
SRAMs' typical-only view and are estimates.

| Revision | Spare | Setup at ss | Hold at ff | Power | Sign-off |
|---|---|---|---|---|---|
| First, 80 MHz (`rdfe`) | module 78 | +0.242 ns (+0.240) | +0.086 ns | 122.42 mW | `SIGNOFF PASS`, 31 checks |
| Second, 83.2 MHz (`rdfe_eco`) | module 78 | +0.034 ns (+0.038) | +0.086 ns | 125.40 mW | `SIGNOFF PASS`, 32 checks |
| Third (`rdfe_meco`) | module 78 | +0.031 ns (+0.034) | +0.086 ns | 125.41 mW | `SIGNOFF PASS`, 33 checks |
| Low-power (`rdfe_lp`) | module 77 | +0.461 ns (+0.461) | +0.074 ns | 122.24 mW | `SIGNOFF PASS`, 33 checks |
| 100 MHz grade (`rdfe_fast`) | module 78 | +0.195 ns (+0.196) | +0.059 ns | 143.33 mW | `SIGNOFF PASS`, 33 checks |
| Compact (`rdfe_compact`) | module 77 | +0.417 ns (+0.417) | +0.086 ns | 122.38 mW | `SIGNOFF PASS`, 33 checks (run 091) |

In brackets, release 4.0's setup slack. The compact's first run failed
electrical alone: its AXI synchronizer lies some 700 um below the slave,
and the net at the synchronizer's first stage, driven by a `clkbuf_2`,
reached the spare at 1.315 ns of slew against 0.5 ns. The compact now taps
the buffered copy of the pin nearest to the spare, a `buf_12` output 150
um away, and passes. The five rerouted nets move setup by at most 4 ps and leave hold, power, wire length (within 0.02%) and IR
drop as they were. The second revision's frozen check starts from the
first revision with the clear and the third's from the second with the
clear; both pass, the third with its base layers, clock tree and met5
unchanged. The clear's own worst paths keep +5.830 ns or more of recovery
at ss and +0.753 ns or more of removal at ff (`make valid-timing`).

![The response-valid clear in the first revision](doc/img/rdfe_valid_patch.png)

The first revision's change (`make picture-valid`, run 089's layout): the
wires of the five changed nets by layer, the used spare AND gate (red) in
module 78, and the BVALID and RVALID registers (blue) at the top edge. The
pin's net comes up from its buffer at the bottom of the window, and the
synchronized reset from its tree on the right.

Checks of the change, on each layout: only the five nets differ from the
base and no clock net, the grid below met5 is equal, every spare stays
where the base has it, the masks differ on routing layers alone, and the
scan chains trace flop for flop as before (`make valid-checks`). Each
final netlist is proved equal to the mended sources of its revision
(`make valid-proofs`, `make meco-eq`), each job with exit 0.

The record of sign-off (`runs/signoff.csv`) was renewed by partial runs
with `--record` for the cell counts of the mended syntheses and for four
more excepted endpoints, the two clears' paths under the pin's bound
(run record 089). Every other figure there is still that of release 4.0's
last whole run of each revision, and the release 5.0 runs lie within 2%
of it.

The own checks and proofs of `make signoff` passed on the clean checkout
at `6cda74b` (status 0) and on the working build of the same commit. The
clock, path-class and power figures of release 5.0 (`make
signoff-figures`) had not finished when this was written (run record
089).

CI on a clean clone of `6cda74b`: 28 passed, 0 failed, in 14 minutes,
with the clear on the routed base, its checks and its proof among the
steps (`valid_base` 129 s, `valid_proof_base` 59 s).

`--release` on the two revisions that the requirements deliver, each with
an output folder of its own on the clean checkout at `6cda74b`: `SIGNOFF
PASS` with 32 checks on `rdfe_eco` (83.2 MHz) and with 31 on `rdfe` (80
MHz), runs 092 and 093 of run record 089. It was not run on the other
four.

## Release 4.0

Release 4.0 is the compact derivative (`rdfe_compact`): the low-power
revision's synthesized netlist, byte for byte, with its constraints, ports,
pin order, scan architecture, clock-tree method and spare plan, in a die of
2535.06 x 1267.52 um (3,213,239 um², 25.5% under the base's 4,314,688 um²
and within the locked ceiling of 3,225,000 um²). The first five revisions
are unchanged. Run 086 (commit `86c9454`) gives `SIGNOFF PASS` with 32
checks on `signoff/rdfe_compact.toml`, recorded with `--record`, at
+0.417 ns of setup and +0.086 ns of hold. The configuration includes only
the compact's own locked limits, and `signoff lock` passes. A clean
checkout of `d34c063` ran `make signoff` for 166 minutes: all six layouts
came out byte for byte as in the working build (GDS but for record dates),
every own check, proof and view passed, and the first five whole
sign-offs passed. It then stopped at the compact's sign-off, whose feed
points no rule of the build wrote; commit `691478f` has the layout stage
write them, unchanged, and `--release` on `rdfe_compact` with its own
output folder ran on that build as its whole sign-off and gives `SIGNOFF
PASS` with 33 checks (run 088, run record 087). Every target of the
compact is met but the global route's reserve figure (7 against 0).
CI on a clean
clone of `d34c063`: 26 passed, 0 failed, in 16.6 minutes on four threads,
of which the compact's three steps and the operand-hold cases took 2.0
minutes.

![Global-route usage of the compact's trials and build](doc/img/rdfe_compact_congestion.png)

The router's usage by gcell (run record 084): the plan's field at 62% and
65% and the built field at 62%, macros grey, red at full and magenta over.

![Layout of the compact derivative without wires](doc/img/rdfe_compact_overview.png)

The compact's layout (`make compact-picture`, run 086's layout) at the
scale and in the colours of the other pictures. The datapath fills the
band and the central gap, the DFE (red) at the gap's north end, and the
84 spare modules stand in 10 x 5 bins instead of 12 x 6.

How it is built (`doc/floorplan.rst`, section Compact derivative):

- Trials (`make compact-trials`, run record 084): placement, the tree and
  global route at 62% and 65% starting utilization. With the plan's
  field the 62% die ends global route 64 tracks over the reserve, mostly
  where the central gap meets the band, and the 65% die 97, with its band
  53% full before the tree. Edge gaps of 20.24 um and channels of 45 um
  widen the gap from 397.50 to 465.22 um, and routability-driven placement
  at a density of 0.50 takes the 62% die to 7 to 9 tracks in three draws.
  The 65% die stays at 90 to 468 with the same settings and misses setup
  in two draws, so the 62% die is built. Every path class is logic-bound,
  with at most 13 ps of wire on a worst path.
- Layout (`make compact-final`): the compact's floorplan and placement
  scripts and the low-power revision's scan, tree and routing stages. The
  base's pins keep their edges, layers and order, each at its fraction of
  the shorter edge (`compact/pins.py`). Detailed routing leaves no
  violation, and no ECO stage was needed.
- Checks (`make compact-checks`): the macro field at 62% starting
  utilization, the grid against the base's design, the spare plan in its
  re-derived 10 x 5 bins (largest distance 299.4 um of 300) and the scan
  shift of the routed netlist, each with a broken copy that fails.
- Proof (`make compact-proof`, `tools/README.rst`): the routed netlist
  equals the low-power sources register by register (exit 0, 290 s) and
  from both resets (exit 0, 44 s), with `scan_en` held at 0. A copy with
  two read-address bits of bank 1 even swapped fails at those pins (exit
  1, `make compact-proof-test`).
- Grid: the base's script on the new outline, fed at both ends of every
  met5 strap (90 points a net, `signoff/rdfe_compact_power.toml`). The
  static drop is 0.34%, under the low-power revision's 0.38%, so the band
  keeps the full met5 pitch.
- Views: `make views REV=compact` builds them, and the read-back passes.

Low-power revision against the compact. Low-power figures are from run 062
(commit `b3ec776`, class slacks from the parasitics of its release run
077), compact figures from run 086 (commit `86c9454`) and `make
compact-figures` on its parasitics. Arrivals are sign-off's midpoint of
early and late at ss. Power and energy through the SRAMs rest on their
typical-only view and are estimates.

| Figure | Low-power revision | Compact derivative | Target |
|---|---|---|---|
| Die | 2937.56 x 1468.80 um, 4,314,688 um² | 2535.06 x 1267.52 um, 3,213,239 um² | at most 3,225,000 um²: met |
| Core | 2917.32 x 1447.04 um | 2514.82 x 1245.76 um | |
| Utilization at the floorplan, routed | 45.93%, 51.0% | 61.90%, 68.4% | 62% |
| Setup at ss, func / shift | +0.461 / +11.123 ns | +0.417 / +7.703 ns | at least +0.120 ns: met |
| Hold at ss, func / shift | +0.171 / +0.171 ns (run 077) | +0.362 / +0.362 ns | passes: met |
| Hold at ff, func / shift | +0.074 / +0.074 ns | +0.086 / +0.086 ns | passes: met |
| LMS product and update | +0.655 ns | +0.580 ns | |
| Weight multiply | +0.460 ns | +0.487 ns | |
| Interpolator | +0.713 ns | +0.520 ns | |
| SRAM read to interpolator | +0.877 ns | +0.704 ns | |
| DFE feedback sum and slicer | +0.645 ns | +0.613 ns | |
| Tap update | +0.780 ns | +0.791 ns | |
| Lock metric | +0.855 ns | +0.416 ns | |
| Ports | +2.431 ns | +2.091 ns | |
| core_clk to axi_clk, axi_clk to core_clk | +2.937, +5.901 ns | +1.996, +5.274 ns | passes: met |
| Global route, tracks over the reserve | 0 | 7 on 5 edges, none short of a track | 0: missed |
| Router violations, DRC, LVS | 0, 0 markers, clean | 0, 0 markers, clean | met |
| Wire length | 2,737,623 um | 2,748,387 um | |
| Mean core register arrival, spread | 2.677, 0.423 ns | 2.962, 0.430 ns | reported |
| Clock buffers and inverters, levels | 1007, 13 | 1187, 12 | |
| Synthesized cells, cell area | 43,944, 583,173 um² | 43,944, 592,671 um² | at most 76,000 |
| Power on the workload (logic, macros) | 122.24 mW (48.60, 73.64) | 122.38 mW (48.74, 73.64) | reported |
| Energy of the workload, per symbol | 23.78 uJ, 12.15 nJ | 23.81 uJ, 12.17 nJ | reported |
| Throughput | 8 cycles a symbol | 8 cycles a symbol | 8: met |
| Static IR drop, each SRAM at 6 mW | 0.38% (6.9 mV) | 0.34% (6.0 mV) | at most 3%: met |
| Ports and pin order | base | equal to the base (frozen check) | equal: met |

The smaller die did not shorten the tree. The compact's core tree has 1139
buffers and inverters against 953 and reaches the registers 0.29 ns later,
over rows that are 41% full against 24%. Hold at ff keeps +0.086 ns in both
modes. The reserve overflow of the global route is a missed target of the
table above: the seven tracks lie where the tree's upper levels cross the
central gap's south-west corner, the router reports free tracks on every
such edge, and detailed routing closes with no violation (run record 084).

## Release 3.0

Release 3.0 is the 100 MHz grade (`rdfe_fast`): the low-power revision's
sources and gated synthesis timed at 10.000 ns on `core_clk` and 20.000 ns
on `axi_clk`, laid out again in the base's outline, pins, macro field,
power grid, spare plan and scan architecture. The setup uncertainty stays
at the locked floors (0.375 and 0.75 ns) with the 0.1 ns port skew on both
crossings. Run 081 (commit `0fe912f`) gives `SIGNOFF PASS` with 32 checks
on `signoff/rdfe_fast.toml`, recorded with `--record`, at +0.196 ns of
setup and +0.059 ns of hold. A clean checkout of commit `29fffd6` rebuilt
all five layouts with `make signoff`, status 0 after 189 minutes, and each
whole sign-off passed, the grade's with the same layout and figures (run
record 082), and `--release` on `rdfe_fast` gives `SIGNOFF PASS` on
that build (run 083). Every target of the grade is met. The
front-end stays at 20 Msps, a sample every five cycles, with eight cycles
a symbol (`doc/integration.rst`, section Port budgets). CI on a clean
clone of `0e1dc7a`: 22 passed, 0 failed, in 11.5 minutes on four threads,
of which the grade's four steps took 2.3 minutes. Release 2.0 stays
buildable from `f71aeb8`.

![Layout of the 100 MHz grade without wires](doc/img/rdfe_fast_overview.png)

The grade's datapath sits in the central gap and band as in the low-power
revision (`make fast-picture`, run 081's layout), with the same colours.

How it is built (`doc/floorplan.rst`, section 100 MHz grade):

- Trial (`make fast-trial`, run record 078): the low-power synthesis and
  layout stages under the grade's constraints. Every path class is
  logic-bound, with at most 0.018 ns of wire on its worst path. At
  placement the LMS product, the weight multiply and two tap-update
  endpoints miss by up to 0.131 ns, and the tree stage's repair closes
  them (+0.286 ns). So retiming, register copies and the LMS stage cut
  stay unused, and the RTL is the low-power revision's.
- Synthesis (`make fast-synth`): timing-driven at 10.000 ns, 53,497
  cells with the eight SRAMs (53,489 without) against 43,952 (43,944) at
  12.019 ns (locked ceiling 76,000), the same 5,709 registers and 149
  clock gates; every inferred enable meets the 0.63 ns gate budget with
  at least 3.367 ns to spare, and the gated-share report passes with
  the low-power revision's reasons.
- Proof (`make fast-proof`, `tools/README.rst`): the netlist equals the
  grade's RTL register by register (exit 0, about 270 s) and from both resets
  (exit 0, 25 to 50 s), SRAM pins and ports included. A copy whose read
  address reaches bank 1 even one edge late fails with a trace (exit 1),
  and `tools/first_difference.py` traces it to the delaying register at
  the `addr1` pins four edges after the reset (`make fast-proof-test`).
- Layout (`make fast-final`): the low-power revision's stages and tree.
  `make fast-checks` holds the macro field, grid below met5, spare plan
  and scan shift, each with its failing copy. The planned trunk, tried
  again with each tap's tree built below its gates, came out at 3.594 ns
  of mean arrival against 2.829 ns (run 079) and is not used. No ECO
  stage was needed.
- Views: `make views REV=fast` builds them, and the read-back agrees with
  flat timing within 3.7 ps.

Low-power revision against the grade. Low-power figures are from run 062
(commit `b3ec776`, class slacks from the parasitics of its release run
077), grade figures from run 081 (commit `0fe912f`) and `make
fast-figures` on its parasitics. Arrivals are sign-off's midpoint of early
and late at ss. Power and energy through the SRAMs rest on their
typical-only view and are estimates.

| Figure | Low-power revision | 100 MHz grade | Target |
|---|---|---|---|
| Core and AXI period | 12.019, 24.038 ns | 10.000, 20.000 ns | |
| Setup at ss, func / shift | +0.461 / +11.123 ns | +0.196 / +9.198 ns | at least 0: met |
| Hold at ff, func / shift | +0.074 / +0.074 ns | +0.059 / +0.059 ns | passes: met |
| Best period (period less setup slack) | 11.558 ns | 9.804 ns | reported |
| LMS product and update | +0.655 ns | +0.447 ns | |
| Weight multiply | +0.460 ns | +0.212 ns | |
| Interpolator | +0.713 ns | +0.473 ns | |
| SRAM read to interpolator | +0.877 ns | +0.498 ns | |
| DFE feedback sum and slicer | +0.645 ns | +0.526 ns | |
| Tap update | +0.780 ns | +0.195 ns | |
| Lock metric | +0.855 ns | +0.362 ns | |
| Ports | +2.431 ns | +0.885 ns | |
| core_clk to axi_clk, axi_clk to core_clk | +2.937, +5.901 ns | +1.827, +3.577 ns | passes: met |
| Synthesized cells | 43,944 | 53,489 | at most 76,000 |
| Cell area | 583,173 um² | 647,332 um² | |
| Utilization (routed) | 51.0% | 52.5% | |
| Wire length | 2,737,623 um | 3,031,248 um | |
| Mean core register arrival, spread | 2.677, 0.423 ns | 2.933, 0.485 ns | |
| Clock buffers and inverters, levels | 1007, 13 | 1114, 13 | |
| Power on the workload (logic, macros) | 122.24 mW (48.60, 73.64) | 143.33 mW (64.54, 78.80) | reported |
| Energy of the workload, per symbol | 23.78 uJ, 12.15 nJ | 23.20 uJ, 11.85 nJ | reported |
| Throughput | 8 cycles a symbol | 8 cycles a symbol | 8: met |
| Static IR drop | 0.38% (6.9 mV) | 0.45% (8.1 mV) | at most 3%: met |
| Outline, pins, macro field, grid | equal to the base | equal to the base | equal: met |
| DRC, LVS | 0 markers, clean | 0 markers, clean | |

Energy per symbol is the workload's energy over the 1,957 LLR words that
it delivers, the same at both periods. The workload runs 16,185 core edges
in either revision, so it ends 17% sooner at 100 MHz and costs 2.4% less
energy, though the logic draws 33% more power.

## Release 2.0

Release 2.0 is the low-power revision (`rdfe_lp`): a new full-layer layout
of the 83.2 MHz block with the third revision's function, in the base's
outline, pins, macro field, power grid, spare-cell plan and scan
architecture. It aims at less logic power, a clock tree to a plan and more
setup margin. Run 062 (commit `b3ec776`) gives `SIGNOFF PASS` with 32
checks on `signoff/rdfe_lp.toml`, whose periods are tightened to 12.019 and
24.038 ns, and the setup target stays a bound of that configuration.
Logic power, mean insertion and spread miss their targets after at least
three distinct attempts each (run records 054 and 065). Those three stand
in `signoff/pending` as rows of the project's own (`lp-target`), with their
best figures, causes and attempts, and the configuration keeps setup as
its one target bound, so that a release run judges every locked limit and
the setup target. A clean checkout of commit `f71aeb8` rebuilt all four
revisions with `make signoff`, which ended with status 0 after 160
minutes: the first three byte for byte as before, the low-power layout as
in run 062, and a whole sign-off run of each revision passed (run record
076). `--release` on `rdfe_lp` gives `SIGNOFF PASS` with 33 checks (run
077). Release 1.3 stays buildable from `859592c`. CI on a clean clone of
`f71aeb8`: 18 passed, 0 failed, in 9.9 minutes on four threads, of which
the five low-power steps took 66 s.

![Layout of the low-power revision without wires](doc/img/rdfe_lp_overview.png)

How it is built (`doc/floorplan.rst`, section Low-power revision):

- Sources: the frozen RTL with the clip before the LLR registers
  (`lp/rtl.patch`, the demapper alone), so every output is registered again,
  and the third revision's locked bench and case patches; `make lp-src`
  makes the copies in `build/lp/src`, and `design_lp.json` names them.
- Proof (`lp/proof/README.rst`): the gated netlist equals the frozen RTL with
  the map on its LLR register's next state, in one paired job and one from
  both resets (`make lp-proof`, exit 0 after 283 s and 48 s). Two demapper
  jobs tie that reference to the frozen demapper with the map after its
  register. Three wrong clippings are rejected, the third revision's
  output-side form among them (`make lp-proof-test`).
- Clock gating: synthesis adds 114 `sdlclkp_4` gates on 1,410 registers
  beside the RTL's 35, with their test enable on `scan_en`. Each inferred
  enable is checked against the gate's early clock of 0.63 ns (least
  margin 5.43 ns; `make lp-gate-budget-test`). `make lp-gating-report`
  gives the gated share by unit and fails on an ungated bank of four or
  more without a reason; four AXI banks (73 registers) are listed.
- Layout: the base's die height and exact pin shapes, the base's floorplan,
  grid and spare stages. The sign-off frozen check holds ports, pins, pin
  order, outline and met5 against the base, and `make lp-checks` the grid
  below met5, the macro field, the spare plan and the scan shift of the gated
  netlist, each with its failing case (one gate's test enable tied low
  fails the shift check).
- Clock tree: the builder's, balanced through the gates, with clusters of
  30 within 200 um and double width and spacing on its first three levels;
  hold repaired once more in shift mode with `scan_en` free. The planned
  trunk and a tree of our own were built and measured worse (run record
  054).
- Closure: sign-off found no failing path or pin on the routed layout, so
  no ECO stage was run on it.
- Views: `make views REV=lp` builds them, and the read-back agrees with flat
  timing within 3.3 ps.

Third revision against the low-power revision. Third-revision figures come
from run 048 (whole sign-off) and run 053 (power, clocks and slack runs on
the rebuilt layout of release 1.3); low-power figures from run 062, commit
`b3ec776`, whose layout the release build of `f71aeb8` reproduces byte for
byte and whose figures the release run 077 gives again. Arrivals are sign-off's (midpoint of early and late at ss), with
the late arrival in brackets. Power through the SRAMs rests on their
typical-only view and is an estimate.

| Figure | Third revision | Run | Low-power revision | Run | Target |
|---|---|---|---|---|---|
| Power on the workload | 125.41 mW | 053 | 122.24 mW | 062 | |
| Logic power (all less macros) | 51.78 mW | 053 | 48.60 mW (-6.1%) | 062 | 44.01 mW or less: missed |
| Clock network, sequential, combinational | 9.29, 14.63, 27.86 mW | 053 | 9.08, 11.40, 28.11 mW | 062 | |
| Macros, leakage | 73.64, 0.076 mW | 053 | 73.64, 0.076 mW | 062 | |
| Gated share, core_clk / axi_clk / all | 41.0 / 75.5 / 43.7% | 053 | 62.3 / 75.5 / 63.4% | 062 | |
| Clock gates | 35 (RTL) | 053 | 149 (35 RTL, 114 inferred) | 062 | |
| Clock buffers and inverters | 824 | 053 | 1007 | 062 | |
| Mean core register arrival | 2.449 (2.571) ns | 053 | 2.677 (2.811) ns | 062 | 2.149 ns or less: missed |
| Latest core register arrival | 2.583 (2.712) ns | 053 | 2.844 (2.986) ns | 062 | |
| Spread of core register arrivals | 0.356 (0.374) ns | 053 | 0.424 (0.445) ns | 062 | 0.356 ns or less: missed |
| Clock wire | 126,648 um | 053 | 166,909 um | 062 | |
| Setup at ss, func / shift | +0.034 / +9.609 ns | 053 | +0.461 / +11.123 ns | 062 | +0.120 ns: met |
| Hold at ff, func / shift | +0.086 / +0.086 ns | 053 | +0.074 / +0.074 ns | 062 | passes: met |
| Cell area | 578,459 um² | 048 | 583,173 um² | 062 | |
| Utilization (routed) | 50.9% | 048 | 51.0% | 062 | |
| Wire length | 2,684,389 um | 048 | 2,737,623 um | 062 | |
| Outline, pins, macro field, grid | base | 048 | equal to the base | 062 | equal: met |

The gates took 3.2 mW off the registers, but 14 mW of the logic's power is
in the repeaters that timing repair puts on data nets, which no gate
reaches. A gate sits in the path of 62% of the core registers, and the tree
balances the rest to them, so every register pays about a gate's delay of
insertion. The attempts against each miss are in run records 054 and 065:

| Target | Attempts (run) | Best figure |
|---|---|---|
| Logic power, 44.01 mW or less | inferred gating (054, 062); the layout tool's power and area settings (056 to 061); power recovery (065); placement without its own repair (066, 067); denser placement (068, 069); placement priced by the workload (070); idle operands held in the RTL (074, 075, not equivalent) | 44.08 mW with held operands (074), whose proof fails; 47.99 mW at density 0.70 (068); 48.60 mW released |
| Mean core arrival, 2.149 ns or less | planned trunk with taps (054); tree built level by level (055); skew bound (071); large cells only (072); double rule on every level (073) | 2.677 ns released (062) |
| Spread, 0.356 ns or less | as for mean arrival | 0.374 ns with a 0.2 ns skew bound (071), at 3.489 ns of mean arrival; 0.423 ns released |

`make lp-power-by-unit` puts the weight estimator's lanes first (11.4 mW),
then the rest of the weight estimator and the DFE's tap pairs. 25.5 mW of
the logic's power is switching on data wires whose registers change on
about a quarter of the edges. Holding the idle operands of the weight
estimator's lanes and the finger engine's interpolators took logic power
to 44.08 mW (run 074), but the proof from both resets found a difference
at an SRAM read address, and the mean arrival rose by 1.36 ns, so the
change is not adopted (run record 074).

## Release 1.3

Release 1.3 signs off the third revision. The specification clips each LLR
to -31..+31 so that the code `6'b100000` is never sent, because a soft
decoder that takes LLR magnitudes as given would otherwise weigh the two bit
values unequally (`doc/spec.rst`, section Demapper). The second revision's
masks are taken as built, and the change is made in metal with 24 of the
1,092 spare cells: no cell is added, moved, resized or removed. The first
and second revisions are those of release 1.1, rebuilt unchanged.

In release 1.2 the clip sat before the LLR registers. The small cells that
drive the registers' data nets could not reach any spare module within the
0.5 ns slew limit, so that revision stayed open. Release 1.3 keeps the
registers and clips their outputs: bit 0 of each field becomes
`Q0 | (Q5 & ~Q1 & ~Q2 & ~Q3 & ~Q4)`, and those four outputs are therefore
combinational after their registers (`doc/interface.rst`, section Samples
and LLRs; `doc/integration.rst`, section Port budgets).

![Third revision: the four spare modules used, ringed in red](doc/img/rdfe_meco_overview.png)

![Patch region: LLR registers (blue), port buffers that move (cyan), used spares (red), the changed nets on met1 (green), met2 (orange), met3 (purple) and met4 (olive)](doc/img/rdfe_meco_patch.png)

How it is built (`doc/eco.rst`, section Metal-only changes):

- The frozen RTL, model, case generator and testbench are not edited. The
  change is the patch set in `eco/meco/`, which make applies to copies in
  `build/meco/src`; `design_meco.json` names the copies.
- `eco/reach.py` lists the 58 copies of the 24 register outputs that the
  flow buffered toward the port buffers, and estimates the slew of a tap on
  each from every spare module, with a model fitted on run 042's measured
  slews (run record 047).
- `eco/meco/fix.gates` is the gate-level difference, six gates a field, and
  `eco/map_spares.py` maps it onto free spares with the reach estimate as a
  hard bound. The last gate of each field takes over the input pin of bit
  0's port buffer, and every other load of that net, scan inputs among
  them, stays.
- `eco/metal.tcl` routes the 52 changed nets alone, on met1 to met4, in a
  scratch session that holds every other net as special wiring, and
  `eco/splice_def.py` splices their wiring into a copy of the second
  revision's DEF. No antenna repair is run; the antenna check passes.
- Checks: every other net, all 861 clock nets among them, keeps its wiring
  (`make meco-check-wires`), and the scan chains trace as in the second
  revision. The mask check XORs every GDS layer and datatype and finds only
  the routing masks mcon to met4 changed (`make check-masks`). The patched
  block is proved equal to the frozen RTL with each `100000` field mapped
  to `100001`, register by register and from both resets, in one job over
  the whole block (`make meco-proof`), and three wrong clippings are
  rejected (`make meco-proof-test`).

Run 048 gives `SIGNOFF PASS` with 32 checks, and `signoff/pending` is
empty. A clean checkout of commit `859592c` rebuilt all three revisions
with `make signoff`, the first two byte for byte as in release 1.2 and the
third as in run 048 (run record 050). `--release` passes on the third
revision (run 049) and on the first and second (runs 051 and 052).

## Release 1.1

Release 1.1 adds 84 modules of tied-off spare cells to the base layout
(1,092 cells, 1.7% of the standard cells), spread over the logic, so that a
logic change found after the masks can be made in the metal layers alone.
Both revisions were closed again on the new base. RTL, constraints,
outline, pins, macro field and power grid are those of release 1.0. The
plan and its numbers are in `doc/floorplan.rst` (section Spare cells), the
way a later change uses the spares in `doc/eco.rst` (section Metal-only
changes), and what they mean to the chip in `doc/integration.rst`.

Both revisions are signed off on the new base. A clean checkout of commit
`591b06c` rebuilt both with `make signoff` (status 0, 58 minutes), and the
sign-off command then gave `SIGNOFF PASS` with `--release` on each: run 039
for the first revision (80 MHz) and run 040 for the second (83.2 MHz) (run
record 037). The layouts equal those of runs 033 and 036 byte for byte.
Later commits change documents and records only.

Release 1.0 stays buildable from commit `cdd2e3a` (run record 025): its
scripts are unchanged there, and nothing in this release rewrites its
records.

| Spare cells | Value |
|---|---|
| Modules | 84, one per bin of 243.1 x 241.2 um that holds registers (51) and 33 more by cell area |
| Cells | 84 each of `inv_2`, `buf_4`, `nand2_2`, `nor2_2`, `and2_2`, `or2_2`, `a21oi_2`, `o21ai_2`, `xor2_2`, `xnor2_2`, `mux2_2`, `dfrtp_2`, and 84 `conb_1` ties: 1,092 cells, 10,825 um² |
| Share | 1,092 of the base's 64,963 standard cells without taps and fill (1.7%) |
| Distance bound | every register within 300 um (Manhattan) of a spare of each type; largest 252.4 um (run 033) |
| Tie-off | every input on its module's `conb_1` `LO`, outputs open, flops held in reset, neither clocked nor scanned |
| Check | `make check-spares` and `check-spares-eco`, each fault kind shown failing (`make check-spares-test`) |
| Maps | `make spare-maps`: `build/pnr/spare_map.csv` and `build/eco/spare_map.csv` |

What the spares cost, against release 1.0 (runs 025 and 026 against runs
033 and 036, each a whole sign-off run; paths through the SRAMs are
estimates):

| Figure | 1.0, 80 MHz | 1.1, 80 MHz | 1.0, 83.2 MHz | 1.1, 83.2 MHz |
|---|---|---|---|---|
| Placed standard cells | 63,289 | 64,963 | 63,289 | 64,963 |
| Cell area | 574,420 um² | 578,228 um² | 574,715 um² | 578,459 um² |
| Utilization | 50.76% | 50.85% | 50.76% | 50.85% |
| Wire length | 2,668,215 um | 2,682,325 um | 2,668,558 um | 2,682,487 um |
| Setup at ss | +0.311 ns | +0.240 ns | +0.047 ns | +0.038 ns |
| Hold at ff | +0.093 ns | +0.086 ns | +0.093 ns | +0.086 ns |
| Leakage (power corner) | 0.076390 mW | 0.076394 mW | 0.076390 mW | 0.076394 mW |
| Power on the workload | 123.0 mW | 122.4 mW | 126.0 mW | 125.4 mW |

The spares themselves add 10,825 um², 4.6 nW of leakage at tt_025C_1v80
(6.3 uW at ss_100C_1v60) and no switching power. The rest of the change
comes from the new layout: legalization around the modules gave the clock
trees and repair another start, which ended with 582 more other cells but
about 7,000 um² less of their area, less power and 0.071 ns less setup
slack at 80 MHz (run record 033), and left the base 0.07 ns further from
83.2 MHz than 1.0's (run record 032).

## Targets and results

Release 5.0 changes these layouts by the response-valid clear alone, in
metal; its whole sign-off runs give the figures of section Release 5.0,
which differ from those below by at most 4 ps of setup slack.

Release 1.3. The second revision is the routed first revision after two
timing ECO rounds that resize 121 cells. Figures for the first two
revisions come from the release runs 044 and 045 of release 1.2 (commit
`8fd04f5`, record 043); the clean build of release 1.3 (record 050) gave
the same layouts byte for byte and the same figures in its release runs
051 and 052. They equal those of release 1.1 (runs 039 and 040, commit
`591b06c`) and of the whole sign-off runs 033 and 036. Paths
through the SRAMs rest on their typical-only timing view with a 10%
derate, so those figures are estimates.

| Target | Specification | First revision, 80 MHz | Run | Second revision, 83.2 MHz | Run |
|---|---|---|---|---|---|
| Core clock | 12.5 ns, then 12.019 ns, at ss, 1.60 V, 100 C, 5% OCV | setup +0.240 ns, TNS 0 | 044 | setup +0.038 ns, TNS 0 | 045 |
| Hold | 50 ps uncertainty, ss and ff | +0.086 ns (ff) | 044 | +0.086 ns (ff) | 045 |
| Scan shift mode | 40 ns | setup +9.708 ns, recovery +9.609 ns, hold +0.086 ns | 039 | setup +9.708 ns, recovery +9.609 ns, hold +0.086 ns | 040 |
| Late change | by timing ECO, at most 3% of cells disturbed | | | 122 of 64,963 cells (0.19%): 121 resized, 35 moved, none added | 032, 040 |
| Spare cells | metal-only changes after the masks | 84 modules, 1,092 cells (1.7%), every register within 300 um of each type (largest 252.4 um) | 037 | the same spares, untouched by the rounds | 037 |
| Throughput | 8 cycles per symbol | 8.0 (`FIGURE cycles_per_symbol`) | 039 | 8.0 | 040 |
| Cells | planned 38,000, limit 76,000 | 44,610 synthesized at six fingers | 039 | 44,610 | 040 |
| Utilization at the floorplan | 46% | 46.0% (`make check-floorplan`) | 037 | same layout | |
| Outline | 2:1, die area 4,310,000 to 4,315,000 um² | 2937.56 x 1468.80 um, 4,314,688 um² | 039 | same | 040 |
| Static IR drop | 3% per rail, SRAMs at 6 mW | 0.38% (6.8 mV) | 039 | 0.39% (7.0 mV) | 040 |
| Power (workload) | none | 122.4 mW | 039 | 125.4 mW | 040 |
| DRC, LVS | clean | 0 markers, clean (SRAMs as black boxes) | 039 | same | 040 |
| Scan | 8 chains, full scan | 750 to 751 flops (core), 453 (AXI), all shift true at 25 MHz; spare flops on no chain | 037 | same | 037 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, read back within 4.1 ps | 037 | built, read back within 4.1 ps | 037 |

Third revision, release 1.3, from the whole sign-off run 048 of commit
`ee99d62` and the own checks of the same layout (run records 047 and 048).
The clean build of record 050 gave the same layout and figures, and
`--release` passes on it (run 049):

| Target | Specification | Third revision, 83.2 MHz | Run |
|---|---|---|---|
| Core clock | 12.019 ns at ss, 1.60 V, 100 C, 5% OCV | setup +0.034 ns, TNS 0 | 048 |
| Hold | 50 ps uncertainty, ss and ff | +0.086 ns (ff) | 048 |
| LLR outputs | 45% output delay | worst +2.450 ns (`llr_data[6]`, a bit-0 output), +4.030 ns on the second revision (own timing) | 048 |
| LLR range | -31 to +31, `6'b100000` never sent | directed checks in `qpsk_drift` and `qam16_drift` pass; one-job proof against the mapped frozen RTL | 048 |
| Metal-only change | no cell added, moved, resized or removed | 0, 0, 0, 0 (frozen check); clock tree and met5 unchanged | 048 |
| Masks | the fewer the better | mcon, met1, via, met2, via2, met3, via3, met4 changed; nothing up to li1, nor via4 and met5 | 047 |
| Spares | within reach of their taps | 24 in modules 67, 73, 79 and 80; worst slew estimate 0.402 ns | 047 |
| Slew, load, fanout | 0.5 ns (constraints) | 0 pins over at every corner in both modes; patch nets 0.401 ns or less at ss (own extraction) | 048 |
| Scan | chains as in the second revision | 8 chains traced flop for flop as before | 047 |
| Static IR drop | 3% per rail | 0.39% (7.0 mV) | 048 |
| Power (workload) | none | 125.4 mW | 048 |
| DRC, LVS | clean | 0 markers, clean (SRAMs as black boxes) | 048 |

Release 1.0's figures (runs 025 to 029, commit `cdd2e3a`) are in the cost
table above and in run record 025. Run commits: 041 `2b8c61b`, 042
`d6378a9`, 043 to 046 `8fd04f5`, 047 `89a6297`, 048 `ee99d62`, 049 to 052 `859592c`, 053 `bf9a327`, 054 `a9f6db6`, 055 `6e51220`, 056 to 060 `ee2fd67`, 061 `53f39c5`, 062 `b3ec776`, 063 and 064 `8994098`, 065 to 073 `fdba65b`, 074 and 075 `ab6a185`, 076 and 077 `f71aeb8`, 078 `dfa48ed`, 079 to 081 `0fe912f`, 082 and 083 `29fffd6`, 084 to 086 `86c9454`, 087 `d34c063`, 088 `691478f`, 089 `432638e`, 090 `e532b6a`, 091 to 093 `6cda74b`, 030 and 031 `ae221ca`, 032
and 033 `af31702`, 034 to 036 `81fc86e`, 037 to 040 `591b06c`
(`runs/runs.csv`).

## Status

Closed:

- Specification, interface, design review, reference model and generated
  cases; RTL of every unit, with the bench passing all twelve runs on the RTL
  and on both netlists.
- Constraints for both modes, synthesis, floorplan, power grid, scan,
  clock trees, routing and GDS at full size.
- The first revision at 80 MHz: `SIGNOFF PASS` (run 033 in release 1.1,
  run 008 in 1.0), and the project's own scan shift, reset, floorplan and
  spare-cell checks pass on it.
- The second revision at 83.2 MHz: two sizing rounds on the routed first
  revision, each netlist proved equal to the RTL, `SIGNOFF PASS` (run 036 in
  release 1.1, run 015 in 1.0) with the frozen check of pins, outline, clock
  tree, logic and met5, and the own checks (scan shift, reset, floorplan,
  grid below met5, clock wiring, spare cells) on its netlist and DEF. The
  rounds and their figures are in `doc/eco.rst`. The timing ECO changes no
  RTL and no test, so `eco/` holds no patch.
- Spare cells in both revisions: 84 tied-off modules inserted by a stage of
  the flow, a check that fails on a missing or moved module, an open input,
  a loaded output or a register beyond the distance bound, each fault shown
  failing, and the spare-cell maps (`make spare-maps`).
- Hand-off views of both revisions (`make views REV=base|eco`), read back
  against the flat block, and integration notes in `doc/integration.rst`.
- A deterministic directed run drives the DFE feedback past the 22-bit
  bound, and a copy with a 22-bit sum fails it (`make
  check-feedback-width-test`, run record 018).
- Release 1.0: `make signoff` from a clean checkout and `--release` on both
  configurations pass (run records 019 and 025).
- Release 1.1: `make signoff` from a clean checkout and `--release` on both
  configurations pass (run record 037).
- The third revision's sources, cases and bench as patches on copies, its
  directed checks and the check of the first edge after each reset, the
  frozen bench's recorded failures on the patched RTL (`gaps` alone), the
  reach table, the one-job proof of the change and its three wrong
  clippings, the metal-only stage with its wiring, scan, spare-cell and
  mask checks, equivalence of the patched layout, and `SIGNOFF PASS` (run
  048) with `signoff/pending` empty.
- Release 1.2: `make signoff` from a clean checkout built all three
  revisions, and `--release` passed on the first and second (run record
  043). It stays buildable from commit `8fd04f5`; its third revision is
  replaced by release 1.3's.
- Release 1.3: `make signoff` from a clean checkout builds all three
  revisions (status 0, 122 minutes) and signs off each, and `--release`
  passes on all three (runs 049, 051 and 052, run record 050). Run 049 was
  made on the working build of the same commit, whose third-revision files
  the clean build reproduces byte for byte.

- Release 2.0: `make signoff` from a clean checkout builds all four
  revisions (status 0, 160 minutes) and signs off each, and `--release`
  passes on `rdfe_lp` (runs 076 and 077, run record 076). The three missed
  targets stay open as rows of the project's own.
- The low-power revision's sources, gated synthesis with the enable
  budget check, the clipping proof and its wrong clippings, the layout in
  the base's footprint with its own checks, the scan shift check of the
  gated netlist, the views, and `SIGNOFF PASS` (run 062). Its setup target
  (+0.120 ns) is met; the three missed targets have had at least three
  attempts each (run records 054 and 065).

- The 100 MHz grade (release 3.0): its constraints, the trial with the
  slack of every path class (run record 078), the timing-driven gated
  synthesis with the enable budget and gated-share report, the proof
  against the grade's RTL and its rejected late-read-address copy, the
  layout in the base's footprint with its own checks, the views, and
  `SIGNOFF PASS` with `--record` (run 081). Every target of the grade is
  met. The planned trunk was tried again and measured worse (run 079).

- The compact derivative (release 4.0): the trials at 62% and 65% with
  their congestion maps and path classes (run record 084), the floorplan
  sized from its starting utilization with the base's pins in their order,
  the layout with its own checks of field, grid, spares and scan, the proof
  of the routed netlist and its rejected copy, the views, and `SIGNOFF
  PASS` with `--record` (run 086) at a die of 3,213,239 um².
- Release 4.0: `make signoff` from a clean checkout of `d34c063` rebuilt
  the six layouts byte for byte and passed every own check and the first
  five sign-offs in 166 minutes; the compact's feed-point rule was added in
  `691478f`, and `--release` on `rdfe_compact` gives `SIGNOFF PASS` on
  that build (runs 087 and 088). Release 3.0 stays buildable from `29fffd6`.
- Operand-hold cases: `hold_lane_points` and `hold_lock_metrics`, generated
  by `model/gen_hold_cases.py`, pass on the low-power sources and fail on
  copies whose held registers load one stage late (`make lp-hold-cases`).
- Release 5.0: the AXI slave's BVALID and RVALID are 0 from the first
  edge that samples `axi_aresetn` low in all six revisions, each layout
  changed in metal alone with its own checks and proof, and `SIGNOFF PASS`
  on each (section Release 5.0).

RTL freeze: the RTL was frozen at commit `0ade19c` and is changed since
only by the mend of release 5.0 (`eco/valid/rtl.patch`, the AXI slave's
response valids). The block is flat, so flat timing across levels does not
arise.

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
- The ECO's detailed route also rewired 27 signal nets beside the changed
  cells, which were not held (22 in release 1.0). No clock net changed
  (`make eco-check-wires`, `doc/eco.rst`).
- The clipping proof covers six fingers only. Its wrong clipping that
  keeps the clip before the register as well shows no difference at any
  port, and the equivalence check then ends the paired job without a
  verdict (exit status 2). The test accepts that end only with the reason
  and the four bit-0 registers as its failing points, so it rests on the
  checker's diagnosis rather than a counterexample. Glitches and clock
  crossings are outside the proof (`eco/meco/proof/README.rst`).
- The reach model was fitted on the 25 nets of one earlier layout, and its
  estimates ranged from 0.078 ns under to 0.115 ns over the measured slews.
  Its bound leaves that margin, but a net unlike those can fall outside it.
  The sign-off extraction and the own extraction differ on the patch's
  nets: the own one reads 0.401 ns on `net25366`, while the sign-off
  check's worst pin is an SRAM address at 0.357 ns.
- The third revision's directed values come from a tail appended to each
  drift case (finger 0 alone at a fixed weight), not from tracking, and
  exact class boundaries (+4096, -31 against -32) are not all hit. The bench
  patch delays the post-reset assertions by one edge, a start-up race of
  the frozen bench that only the four-state simulator shows, and checks the
  edge that Verilator then skips with a plain comparison; the frozen bench
  keeps the race.
- Low-power revision (release 2.0), open in `signoff/pending` as rows of
  the project's own: logic power 48.60 mW against 44.01 mW, mean core
  arrival 2.677 ns against 2.149 ns, and spread 0.423 ns against 0.356 ns,
  each after the attempts of run records 054 and 065. The planned trunk
  was built and measured worse, so the released tree is the builder's. The
  operand-hold trial (runs 074 and 075) reached 44.08 mW, but its proof
  found a difference at an SRAM read address, so it is not adopted. The
  locked bench passes both hold trials. Both proof traces toggle `scan_en`
  between slots, which opens the gates of the held registers, while the
  bench holds `scan_en` and `test_mode` at 0. With both held at 0 the
  checker found no difference at a port but ended without a verdict (exit
  2, twice), so the trials are neither shown equal nor different in the
  functional mode. The two operand-hold cases pass on both trials, listed
  misses (`make lp-hold-cases-trial` fails, `tests/cases/README.rst`,
  section Operand-hold cases), and sign-off cannot run them in the
  low-power, grade or compact bench, which already holds the twelve runs
  that it allows; `make lp-hold-cases` runs them on the sources that all
  three share. The
  revision's clipping proof covers six fingers, reads each gate as an
  enable, and rejects the output-side form only through the checker's
  diagnosis at exit 2 (`lp/proof/README.rst`). The gated-share report finds
  hold banks by their logic within four cells of the register and can miss
  one behind a wider cone; a bank split into pieces under four is not
  listed.
- The equivalence checker's trace of a rejected job holds inner values
  that do not follow from their drivers (about 3% of the gate outputs in
  the trace of run 074). `tools/first_difference.py` therefore simulates
  both netlists again from the trace's inputs and names only what that
  run reproduces; a verdict on a counterexample rests on that
  re-simulation (`tools/README.rst`).
- Compact derivative: its global route ends 7 tracks over the routing
  stage's reserve on 5 gcell edges, where the target is 0 and the
  low-power revision has 0. Every such edge has free tracks, and detailed
  routing leaves no violation. Twelve settings of field and placement at
  62%, five of them in three draws, gave no draw below 6 (run record 084). Its tree is 0.29 ns
  deeper than the low-power revision's, not shorter as planned, with a
  spread of 0.430 ns against 0.423 ns. The largest spare distance is
  299.4 um against the 300 um bound.
- Response-valid clear (release 5.0): after a reset that the pin holds
  for one edge only (A0), a write or read taken at A0 can raise its valid
  just after A1, and the synchronized reset clears it again within that
  cycle. No edge samples it at 1, but the pin shows a pulse between edges,
  which the bench, checking at edges, does not see. The valids fall
  asynchronously and reach the re-arm of the ready registers, so a pin
  fall inside a setup window can leave a ready register metastable for
  that edge while the reset is in force; the master holds its valids low
  then. A pulse that no `axi_aclk` edge samples clears a waiting response
  while the rest of the slave runs on, so the integration notes ask for a
  low of one whole period. Sign-off takes the pin's path to the two clears
  on its reason alone (scheme other, not verified), and the mended
  syntheses that sign-off compares the layouts with hold 1.1% fewer to
  1.2% more cells than the layouts' own netlists, since synthesis of the
  changed RTL maps the rest differently; the proofs hold them equal.
- Proof times vary on the same inputs: the low-power layout's paired job
  with the clear took 355.8, 1270.5 and 2368.9 s (budget 3600 s), and the
  grade's synthesis proof 1250.0 s against its budget of 1800 s (run
  record 089), so a loaded machine can end that one undecided.
- Spare cells: the distance bound is measured between cell centres, not
  along a routed wire. The spare flops are on no scan chain, so a change
  that uses one adds an untested flop unless it also stitches it in.
  Spares lie in 240 um bins, too far from pipeline-end registers for taps
  on their small drivers (design review N1 and F8), so a later change on
  such a register needs a copy that the flow has buffered.

## Building and testing

The test command is

    make ci

It checks that the cases match the model, runs the sign-off command on the
design description, bench, coverage and mutants, synthesizes and places the
block with its flow checks, holds the placed design to the floorplan and scan
targets, runs the scan shift and reset simulations, proves the placed netlist
equal to the RTL and runs the sign-off command's early checks on the placed
DEF. It also plays the directed feedback-width case, proves the two
surviving mutants unseen with the formal tool `sby`, routes the base to
run the spare-cell check and its test, takes the response-valid clear
into the routed base with its own checks and proves the result equal to
the mended RTL, runs the third revision's patched bench through the
sign-off command, and runs the mask check's own test. It prints `N
passed, N failed`.

`make place` builds the layout through detailed placement in `build/`, the
spare cells included, and `make final` to GDS. `make check-spares` holds
the routed base to the spare-cell plan and `make spare-maps` writes the
spare-cell map of each revision. `make eco` runs the timing ECO rounds of the second
revision on that routed database, `make eco-eq` proves each round's netlist
and `make eco-checks` runs the own checks on it. `make views REV=base` or
`REV=eco` builds the hand-off views, and `make views-readback` reads them
back. For the third revision, `make meco` runs the metal-only stage on the
second revision's layout, `make meco-checks` its own checks, `make
meco-proof` and `meco-proof-test` the clipping proof, `make meco-bench`,
`meco-bench-sim` and `meco-frozen-bench` its bench and the frozen bench on
its RTL, and `make check-masks` the mask comparison. For the low-power
revision, `make lp-synth` synthesizes the gated netlist with its budget
check, `make lp-final` lays it out in `build/lp/pnr`, `make lp-checks` runs
its own checks, `make lp-proof` and `lp-proof-test` the clipping proof,
`make lp-bench` its bench, `make views REV=lp` its views, `make
lp-figures` the clock and gating figures of the third and low-power
revisions and `make lp-power-by-unit` the logic power by unit and class.
`make lp-trial-NAME` repeats one of the layout trials of run record 065,
and `make lp-hold-trial` and `lp-hold-proof` the operand-hold trial of run
record 074. For the 100 MHz grade, `make fast-trial` runs the trial of
run record 078, `make fast-synth` the timing-driven gated synthesis with
the enable budget check, `make fast-final` the layout in `build/fast/pnr`,
`make fast-checks` its own checks, `make fast-proof` and `fast-proof-test`
its proof and the rejected late read address, `make views REV=fast` its
views, `make fast-figures` its clock, gating, power and path-class
figures, and `make fast-trial-trunk` the trunk trial of run 079. For
the compact derivative, `make compact-trials` runs the trials of run
record 084 (`make compact-trial-NAME` one of them), `make compact-final`
the layout in `build/compact/pnr`, `make compact-checks` its own checks,
`make compact-proof` and `compact-proof-test` its proof and the rejected
swapped read address, `make views REV=compact` its views, `make
compact-figures` its clock, path-class and power figures, and `make
compact-picture` and `compact-congestion-picture` its pictures. `make
lp-hold-cases` runs the operand-hold cases. For the response-valid clear,
`make valid` takes it into all six final layouts in metal
(`build/valid/REV`), `make valid-synth` synthesizes the mended sources,
`make valid-checks` runs the own checks of each changed layout, `make
valid-proofs` proves them, and `make valid-patch` writes the patch from
the repository. `make signoff` rebuilds all six layouts from a clean
checkout, takes the clear into each, runs the project's own checks and the
views of each beside one whole sign-off run for each, the runs one after
the other. CI runs the low-power
revision's synthesis with the budget check and its test, its gated-share
report, its bench through the sign-off command, the demapper proof and the
test of the trial-figures script; its layout, block proof and sign-off run
only in `make signoff`, and the trials only by hand. For the 100 MHz grade
CI runs the synthesis with the enable budget check, the gated share of the
synthesized netlist, the trial through the clock tree with its path
classes, and the rejected late-read-address copy with the first-difference
tracer and its refusals; the grade's layout, block proof, views and
sign-off run only in `make signoff`. For the compact derivative CI runs
the built field through global route with its congestion map, the
floorplan check and its turned-macro copy on that placement, the proof's
swapped read address on the placed netlist, and the operand-hold cases;
the routed layout, the block proofs, the views and the sign-off run only in
`make signoff`. The tools that each step needs, and their versions, are
listed in `tools/README.rst`. The sign-off command `signoff` must be
installed; it is the project's sign-off and only its `SIGNOFF PASS` counts
as signed off.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, ECO, integration notes |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f` lists them) |
| `tb/` | self-checking testbench and simulation models of the kit's macro and clock gate |
| `model/` | bit-exact reference model and the case generators |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes; `eco/` holds the 83.2 MHz `func`, `lp/` the low-power synthesis constraints, `fast/` the 100 MHz `func` and synthesis constraints |
| `eco/` | timing ECO rounds of the second revision; the third revision's patch set, gate list, metal-only stage and proof; the response-valid clear of every revision (`valid.mk`, `valid/`) |
| `lp/` | the low-power revision's RTL patch, gating budget, layout stages, clock tree, checks, proof and trials |
| `fast/` | the 100 MHz grade's make include, path-class report, trunk trial and proof |
| `compact/` | the compact derivative's floorplan, placement and global-route scripts, pins, trials, checks, proof and pictures |
| `flow/` | floorplan, power grid, scan, placement and spare cells, clock tree, routing and view stages |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of the four revisions, the grade and the compact derivative, locked limits, feed points and open items |
| `scripts/` | the project's own checks and reports |
| `runs/` | run table and run records |
