Coimbra-RDFE floorplan and clocking
===================================

The block is one flat sky130hd layout with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (479.78 x 397.5 um each) in two
rows of four. Every size below follows from the synthesized cell area, the
macro size and a few margins, and the floorplan script works each one out
again from the netlist it is given. The figures quoted are those of run
006 (commit ``f127d73``).

Outline
-------

We size the core so that the macros and the synthesized standard cells fill
46% of it at the floorplan. Scan flops, taps, repair buffers and the clock
tree come on top of that, and the closing notes for sky130hd give a final
routed utilization of about 68% as clean on met1 to met4.

=============================  ==================  ==========================
Quantity                       Value               Source
=============================  ==================  ==========================
Standard-cell area             0.4164 mm2          synthesized netlist
Macro area                     1.5257 mm2          8 x 479.78 x 397.5 um
Core area needed               4.2220 mm2          (cells + macros) / 0.46
Core margin                    10.12 x 10.88 um    22 sites, 4 rows
Die                            2937.56 x           twice as wide as high
                               1468.80 um
Core                           2917.32 x           whole sites and rows
                               1447.04 um
Utilization at the floorplan   46.0%               cells and macros over core
=============================  ==================  ==========================

With a die of 2H by H and margins mx and my, the core area is
(2H - 2mx)(H - 2my). We solve that quadratic for H, round the core height to
whole rows (2.72 um) and the width to whole sites (0.46 um), so the ratio
holds to better than 0.1%.

Macro field
-----------

The south row (R0) has its write port (``din0``, ``addr0[0]``, ``wmask0``,
``clk0``) on its bottom edge, facing a write strip along the south edge. The
north row is mirrored (MX), so its write port faces a strip along the north
edge. Both rows have their read port (``dout1``, ``clk1``, ``csb1``,
``addr1[0]``) towards the central band. Branch ``b`` has its even bank in the
south row and its odd bank in the north row of one column.

===========  ======  =====  =============  ==============
Column       Branch  Lane   South (even)   North (odd)
===========  ======  =====  =============  ==============
west outer   0       0      R0             MX
west inner   2       0      R0             MX
east inner   3       1      MY             R180
east outer   1       1      MY             R180
===========  ======  =====  =============  ==============

The east pair is the mirror image of the west pair, so the field is
symmetric about the vertical centre line. In R0 the port-1 side edge
(``addr1[3:1]`` at 68 to 83 um from the bottom, ``csb1`` near the top) is the
east edge, and ``addr1[7:4]`` sit on the write edge near x = 414 um, close to
that side. Each macro's read-address register therefore goes beside its
port-1 side: for branches 0 and 1 that is the channel inside the pair, for
branches 2 and 3 the central gap.

Across the core width:

=====================  =========  =========================================
Item                   Width      Reason
=====================  =========  =========================================
Channel inside a pair  60.00 um   two 10 um halos leave 40 um of rows, wide
                                  enough for taps (over 14 um) and the
                                  read-address registers
Central gap            800.00 um  the datapath between the lanes, 800 um
                                  on whole sites
Edge gap               39.10 um   what remains, split evenly; it carries the
                                  ``addr0``, ``csb0`` and ``web0`` pins on
                                  the port-0 side
=====================  =========  =========================================

So 2 x 39.10 + 4 x 479.78 + 2 x 60 + 800.00 = 2917.32 um.

Across the core height the two rows take 2 x 397.5 um. The strips are about
50 um, and each row's top edge is put 0.8 um above a multiple of 6.9 um,
which the sky130 closing notes report as routing cleanly over the SRAM pins
(2.5 and 3.6 um overflowed). That moves each strip by up to 3.45 um.

=================  =========  ================================
Item               Height     Row top edge
=================  =========  ================================
South write strip  47.82 um   456.20 um = 66 x 6.9 + 0.8
Central band       554.70 um  the rest
North write strip  49.52 um   1408.40 um = 204 x 6.9 + 0.8
=================  =========  ================================

Every macro lies on the manufacturing grid (5 nm) and carries a 10 um halo,
and the rows are cut at the halo. Soft placement blockages, 60 um wide and
30 um deep, cover both mouths of the four channels inside the pairs, where the
routes into a channel meet the strip or the band. The placer keeps out of
them, and repair buffers may still go there. The middle of each channel stays
open for the read-address registers.

Pins
----

Signal pins are on met2 (south and north edges) and met3 (west and east
edges), and signals route on met1 to met4 only.

======  ===================================================================
Edge    Ports
======  ===================================================================
West    ``tx_in``
East    ``tx_out``
South   ``sample_data``, ``sample_valid``, ``clk``, ``rst_n``, ``scan_en``,
        ``test_mode``, ``scan_in``, ``scan_out``
North   ``llr_data``, ``llr_valid``, ``s_axi_*``, ``irq``, ``axi_aclk``,
        ``axi_aresetn``
======  ===================================================================

Power grid
----------

The cell supplies are ``VPWR`` and ``VGND``, and the SRAM pins ``vccd1`` and
``vssd1`` join them.

* met1 rails, 0.48 um, along every row.
* met4 straps, 1.6 um wide at a pitch of 27.6 um (30 met4 tracks), in the
  standard-cell areas only. They stop at the macro halos.
* met5 straps, 1.6 um wide at a pitch of 27.6 um, across the whole die and out
  to the west and east edges. About 14 straps of each net cross each macro,
  and via4 drops them onto the vertical met4 sides of its ring.

The block is fed at both ends of every met5 strap, 1 um inside the west and
east edges (104 points a net). The floorplan stage writes these as the
sign-off configuration's ``power.sources``.

The limit is a static drop of 3% (54 mV) on each rail, with each SRAM at
6 mW. A rough estimate, not an analysis: 48 mW of SRAM and about as much logic
draw some 55 mA, or about 1 mA for each of the 53 met5 straps of a net. A
2938 um strap of 1.6 um met5 (about 18 mOhm/um) loaded evenly and fed at both
ends drops I R / 8, about 7 mV, which leaves most of the budget for met4 and
the rails.

Clocking
--------

``core_clk`` (12.5 ns) enters on the south edge at ``clk`` and ``axi_clk``
(25 ns) on the north edge at ``axi_aclk``, beside the AXI ports that the
register file serves. Both SRAM ports are clocked by ``core_clk``: ``clk0``
sits on the write edge and ``clk1`` on the read edge of each macro. Up to
detailed placement the clocks are ideal, the SRAM's typical view carries the
10% derate of the constraints, and wires are estimated from the sky130 layer
values, signals on met2 and met3 and clocks on met3 and met4.

Scan
----

Every flip-flop is swapped for its scan twin of the same drive after the
floorplan (``dfrtp`` to ``sdfrtp``, ``dfxtp`` to ``sdfxtp``, ``dfstp`` to
``sdfstp``). After a first global placement by wire length, eight chains are
stitched by location.

* Chain 7 holds every ``axi_clk`` flop, found by tracing clocks rather than by
  name, so it holds the register file and ``u_reset_sync_axi``.
* Chains 0 to 6 share the ``core_clk`` flops, cut into seven slices of equal
  count from west to east and read as a serpentine of 40 um bands.
* ``scan_in[i]`` feeds the first flop's ``SCD`` and the last flop's ``Q``
  drives ``scan_out[i]``. The tie that held the scan outputs low is removed.
* A chain that would end on a synchronizer's first stage swaps its last two
  flops, because that stage is the one that can go metastable.
* ``scan_en`` drives every ``SCE`` through a tree of ``buf_4`` cells, 24 sinks
  a leaf and 12 buffers a branch, placed at the centre of their loads.

Placement
---------

The cells take about a fifth of the free core, so global placement aims at a
local density of 0.55. That keeps each cluster open enough to route on met1
to met4 once repair and the clock tree have added their cells. Placement is
timing driven at the slow corner (ss_100C_1v60) with the functional
constraints, followed by ``repair_design``, the spare cells (below) and
detailed placement.

Results of run 006 (commit ``f127d73``), at placement:

=========================  =========================
Figure                     Value
=========================  =========================
Scan flops                 5,709 (453 in chain 7)
Core chains                750 or 751 flops each
Worst setup slack          +0.388 ns (core_clk)
Total negative slack       0
Worst hold slack           +0.235 ns (ideal clocks)
Utilization after          50.7% (cells, taps and
placement                  macros over the core)
=========================  =========================

Spare cells
-----------

From release 1.1 the layout carries a field of tied-off spare cells, so that
a logic change found after the masks can be made in the metal layers alone.
``flow/spares.tcl`` inserts them inside the placement stage, after global
placement and its repair and before detailed placement, so that the
legalizer fits them with the rest. It writes the plan it used to
``build/pnr/3_spares.txt``, and ``make check-spares`` holds each revision's
final DEF and netlist to that plan.

Mix and drive strength
~~~~~~~~~~~~~~~~~~~~~~

A module is one tie cell and one cell of each of the twelve types below,
13 cells in two rows, 28.5 um by 5.4 um.

==========  ===============  ==========================================
Type        Cell             Typical use in a late fix
==========  ===============  ==========================================
inv         ``inv_2``        invert a condition or an enable
buf         ``buf_4``        drive a long or heavy net that a change
                             creates, or split a load from a critical
                             net
nand2       ``nand2_2``      gate or combine two conditions
nor2        ``nor2_2``
and2        ``and2_2``
or2         ``or2_2``
aoi21       ``a21oi_2``      a three-input term in one cell (an enable
oai21       ``o21ai_2``      with a qualifier, a set or clear term)
xor2        ``xor2_2``       invert under control, compare, parity
xnor2       ``xnor2_2``
mux2        ``mux2_2``       select between the old and the new
                             behaviour, or hold a value
dff         ``dfrtp_2``      a new state bit, with the asynchronous
                             reset that the design's control registers
                             use
tie         ``conb_1``       ties the module's inputs
==========  ===============  ==========================================

Drive strength 2 is chosen for the logic because a spare may have to drive
a wire as long as the distance bound below. At the flow's wire values (0.14
fF/um on met2, 0.21 on met3) 300 um of wire is about 55 fF before the pins
it reaches. At the slow corner the ``_1`` versions of ``a21oi``, ``o21ai``
and ``xor2`` allow only 45 to 48 fF, and the ``_2`` versions of the gates 76
to 86 fF. A larger
drive would add input load and leakage for no need. The buffer is ``buf_4``
(353 fF), since re-driving a long net is what a spare buffer is for. The
flop is ``dfrtp_2``, to match the logic's drive.

Size
~~~~

84 modules of 13 cells give 1,092 spare cells: 84 of each type and 84 tie
cells, 10,825 um² of cell area. The first revision of release 1.0 placed
63,289 standard cells without taps and fill, so the spares add 1.7% to that
count, inside the 1% to 2% a production block keeps. Modules of this size
put every type within reach of every region of logic; more modules of
fewer types would need a larger distance bound for the rarer types.

Placement
~~~~~~~~~

The core is cut into 12 x 6 bins of 243.1 x 241.2 um. Every bin that holds
a register gets one module: 51 of the 72 bins in the base of run 033. The
remaining 33 modules are dealt out in proportion to each bin's cell area, by
largest remainder, so the dense datapath of the central band gets up to
three modules a bin (15 bins with three, 3 with two, 33 with one). In a bin with
n modules the cells are cut from west to east into n slices of equal cell
area, and each module goes to the centre of cell area of its slice.

A module must not go into a macro's halo, the channels between paired
macros or the soft blockages over the channel mouths. Each of those is
widened by half a module and 5 um, and a module whose centre falls inside
one moves to the nearest free point. Modules also keep 2 um clear of each
other. The modules are numbered from south-west to north-east in bands of
100 um.

The distance bound is 300 um, Manhattan, from the centre of any register to
the centre of the nearest spare of each type. Address registers of the
sample reader and writer sit in the 60 um channels between paired macros, which are 397.5 um long and
closed to spares, so a register in the middle of a channel lies about 200 um
from the nearest open ground before the walk to a module. 300 um leaves room
for that and stays within the capacitance limits of the chosen drives
(above). The check fails above the bound. In the base of run 033 the largest
distance is 252.4 um, to a ``mux2`` from a write-address register of the
sample writer in the channel between the south macros of branches 3 and 1,
and 223.8 to 247.8 um for the other types. Two modules whose bins' centres
of area fell inside a north macro moved 126 and 135 um to the north strip;
the others moved at most 42 um.

Tie-off and protection
~~~~~~~~~~~~~~~~~~~~~~

* Every input of a module is tied to the ``LO`` output of its own
  ``conb_1``, the flop's ``D``, ``CLK`` and ``RESET_B`` included. The
  ``HI`` output stays open. Outputs stay open. A constant net has no
  transition, and its 26 pins load the ``LO`` output far below its 1.79 pF
  limit.
* With every input low, each gate's output sits at a fixed level, and the
  flop is held in reset with ``Q`` at 0 and no clock. The spares draw
  leakage only.
* Names: ``spare_mNN_TYPE`` for the cells, ``spare_mNN_tie`` for the tie
  cell and ``spare_mNN_lo`` for its net.
* Every spare but the flops, and every tie net, is marked dont_touch when it
  is inserted. The clock tree builder stops on a dont_touch flop, so the
  flops are marked only once the trees stand, in the clock tree stage. From
  then on neither repair nor the ECO rounds may resize, buffer or remove
  them.
* The spare flops are neither clocked nor scanned: they add no clock load
  and no scan length. Their tied ``CLK`` pins show as unclocked register
  pins in timing, and the flow's constraint checks allow exactly those
  (``flow/spare_pins.tcl``).

A later change that uses a spare flop must connect ``CLK`` to a leaf net of
the tree of its clock near the module, ``RESET_B`` to that domain's
synchronized reset, and ``D`` to its logic, and then time hold and skew on
that leaf. The flop stays outside the scan chains unless the change also
stitches it in. The ECO notes (section Metal-only changes) describe how a
change finds and connects spares.

Check
~~~~~

``make check-spares`` (base) and ``make check-spares-eco`` (second revision)
read the final DEF and netlist and fail on:

* a planned spare that is missing or has another cell type, or a spare
  outside the plan;
* a spare more than 40 um from its module's planned centre (legalization
  moves cells a few microns), and for the second revision any spare whose
  place or orientation differs from the base;
* a spare input that is not on its own module's tie net, in the DEF or in
  the netlist;
* a spare output with a load, in the DEF or in the netlist;
* a register farther than 300 um from the nearest spare of some type.

``make check-spares-test`` writes copies of the base DEF or netlist with one
fault each (a cell moved by 100 um, checked against the plan and as a
reference for the unchanged DEF; a missing module; an open input and a
loaded output, in the DEF and in the netlist), runs the check once with a
bound of 100 um and once with an unknown used spare, and expects each to
fail with its own message. It also checks that a spare listed as used may
drive a load. ``make spare-maps`` writes the spare-cell map
of each revision (``spare_map.csv``: instance, type, cell, module,
lower-left corner, orientation and tie net) beside its layout.

Clock trees
-----------

After placement the layout is timed at two corners, ss_100C_1v60 for setup
and ff_n40C_1v95 for hold. The SRAM has a typical view only, so the same
view serves both corners with the 10% derate of the constraints.

Every switching port first gets a buffer of its own at its pin. Then:

* ``clk`` drives one tree that reaches every ``core_clk`` register and both
  clock pins of every SRAM (16 pins). The 35 clock gates sit inside it, and
  the tree is balanced across them.
* ``axi_aclk`` drives a tree of its own, which is far shallower. Paths
  between the two clocks are timed as ordinary paths, so clock buffers
  (``clkbuf_4``) go in ahead of the AXI tree until its mean register arrival
  at the slow corner is within half a stage of the core tree's. Repair
  leaves them alone.

Once the trees stand, the constraints are read again, so the port budgets
count from the mean register arrival of each clock. Setup is then repaired
with a margin of 50 ps and hold with a margin of 100 ps at the fast corner,
and the cells are legalized.

Repair leaves the nets of ports under case analysis alone, and ``scan_en``
is held at 0 in functional mode. Without help, timing repair rebuilt its tree
into leaves of 52 loads with a slew of 1.16 ns at the slow corner. Slew is
therefore repaired with the case lifted, before and after timing repair, and
timing is repaired once more after the second pass.

Slew repair keeps a margin of 30% of each limit, which covers the step to
sign-off's extraction at maximum RC. At 20%, one 310 um net came out at
0.517 ns against the limit of 0.5 ns.

``make clock-report`` writes the insertion delay and skew of both clocks and
of the SRAM clock pins at both corners. The tree of run 006 has five balance
stages on ``axi_aclk``.

=========================  ======================  ======================
Clock pins (ns)            Slow, mean (range)      Fast, mean (range)
=========================  ======================  ======================
``core_clk`` registers     2.613 (2.573 to 2.654)  1.052 (1.015 to 1.089)
``axi_clk`` registers      2.587 (2.579 to 2.594)  0.965 (0.956 to 0.983)
SRAM ``clk0``, ``clk1``    2.604 (2.536 to 2.702)  1.064 (1.033 to 1.094)
=========================  ======================  ======================

These are late arrivals of the rising edge with wires estimated from the
placement, for run 006. The AXI tree ends 25 ps before the core tree at the
slow corner and 87 ps before it at the fast one.

The unloaded inputs ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` show as
unconstrained endpoints once their delays count from a register's clock pin.
The flow check after the tree allows exactly these, and stops on any other
finding.

Routing
-------

Signals route on met1 to met4 and clock trunks on met3 and met4. Global
routing holds back 30% of met1, 25% of met2 and 10% of met3 and met4 for
detailed routing. A reserve of 45% and 35% on met1 and met2 left some 60
tracks over it in the dense datapath of the central band, mostly on met2.

In run 006 the first global route ends with one track over the reserve, on
one vertical edge in the datapath of the central band, and the update after
the repair on global routes ends with none. Detailed routing closes without
violations. The router itself stops on a route that is short of tracks, and
the stage records the tracks over the reserve.

Setup and hold are repaired once more on the global routes. Antennas are
repaired with diodes (``diode_2``) at a ratio margin of 30% before detailed
routing, which cures the rest. The SRAM inputs carry the antenna area that
the run-time copy of the LEF gives them, so their nets are protected too.
Fill cells close the rows after detailed routing.

The final stage writes the database, DEF and netlist, and KLayout streams the
DEF with the platform's layer map and the kit's layouts of the cells and the
SRAM. The DEF's pin shapes arrive on datatype 16 only and are copied to
datatype 20, or the rule deck sees wires that stop short of them.

=============================  ==============  ==============
Figure                         After the tree  After routing
=============================  ==============  ==============
Setup WNS, slow                +0.489 ns       +0.200 ns
Hold WNS, slow                 +0.497 ns       +0.526 ns
Setup WNS, fast                +4.574 ns       +4.650 ns
Hold WNS, fast                 +0.100 ns       +0.099 ns
Total negative slack           0               0
Tracks over the reserve                        1, then 0
Router violations                              0
Antenna violations                             0
Utilization                    50.7%           50.8%
=============================  ==============  ==============

These are the flow's own figures of run 006. The routed ones come from
extraction with the platform's rules; sign-off's own extraction gave +0.311
ns of setup slack at the slow corner and +0.093 ns of hold at the fast one.
Utilization counts cells, taps and macros over the core, without fill.

Flow checks
-----------

A stage fails on any of these:

* a constraint that matches nothing, or an unconstrained endpoint, an
  unclocked register or a combinational loop;
* a macro off the manufacturing grid, outside the core or overlapping another;
* a supply net whose shapes are not all connected;
* a placement that the legality check rejects;
* after the tree, an unconstrained endpoint other than the unloaded AXI
  address inputs;
* a global route without a final congestion report.

``make check-floorplan`` holds the placed layout to the targets above
(utilization at the floorplan, the 2:1 outline, halos and mouth blockages,
pin edges, macro orientations, the eight chains and their clocks, and the
signal layers). ``make check-floorplan-test`` turns one macro in a copy of the
placed layout and expects the check to reject it.

Low-power revision
------------------

The low-power revision (``rdfe_lp``) is a new layout of the 83.2 MHz block
with the third revision's function, in the base's footprint. Its netlist
has clock gates from synthesis, and its tree is balanced at the registers
through them. The stages are the base's (``flow/``) but for the scan
stage, which connects the inferred gates, and the clock-tree stage
(``lp/scan.tcl``, ``lp/cts.tcl``); ``lp/lp.mk`` runs them in
``build/lp/pnr``.

Held floorplan
~~~~~~~~~~~~~~

The floorplan stage takes the base's die height instead of sizing the core
from the netlist, so die, core, rows, macro field, halos, mouth blockages,
taps and grid come out as in the base. The pins are not placed again: each
signal pin gets the base's shape, copied from its floorplan DEF to the
database unit (``lp/base_pins.py``). A first copy through the pin placer
rounded 251 shapes by 5 nm, which the frozen check found.

=============================  ================================================
Held item                      Check
=============================  ================================================
Ports, pin shapes, pin order,  sign-off ``frozen`` against the base's final DEF
outline, met5 straps
Grid below met5                ``make lp-check-grid``, every supply shape on
                               met1 to met4 and every via equal to the base's;
                               a copy with one met4 strap moved fails
Macro field, halos, pins per   ``make lp-check-floorplan``, the floorplan and
edge, scan architecture        scan check of the base; a copy with one SRAM
                               turned fails
Spare-cell plan                ``make lp-check-spares``: 84 modules in the same
                               12 x 6 bins with the same cells, every register
                               within 300 um of each type (largest 274.1 um);
                               a copy with one spare moved fails
=============================  ================================================

The floorplan check reports 45.93% utilization at the floorplan, against the
base's 46.0%, since the core is held. The spare modules stand where this
revision's registers lie in each bin, so their places differ from the
base's, while their count, cells, bins and bound are the base's.

Clock gating
~~~~~~~~~~~~

Synthesis gives every bank of four or more registers under one load
enable an ``sdlclkp_4`` with its own enable, beside the 35 gates of the RTL.
It ties the test enable of the gates it adds low, and the scan stage
connects them to ``scan_en``, so every register is clocked in shift. The
synthesis constraints time the reset pins as inputs at their 50% budget
in place of the crossing bound of the sign-off constraints, which is the
tighter constraint; under that bound no enable behind a clear was gated.

The tree is balanced at the registers, so a gate's clock pin arrives
early by the gate's own delay, 0.34 to 0.63 ns at ss. After synthesis each
inferred enable is timed with its gate's clock 0.63 ns early
(``lp/gate_budget.tcl``); the banks of a gate that misses would keep their
multiplexers in a second pass. No enable misses: the least margin is
5.43 ns. ``make lp-gate-budget-test`` shows the check listing misses at a
budget of a whole period.

Gated share of the registers, from the final netlists (``make
lp-gating-report``; third revision from run 053, low-power from run 062):

=======================  =========  =========  ============  ============
Unit                     Clock      Registers  Third         Low-power
=======================  =========  =========  ============  ============
``u_weight_estimator``   core_clk   2103       49.4%         54.6%
``u_dfe``                core_clk   1443       53.2%         81.6%
``u_sample_reader``      core_clk   624        30.8%         45.2%
``u_sample_writer``      core_clk   471        0.0%          94.3%
``u_finger_engine``      core_clk   422        37.0%         39.3%
``u_tx_pipe``            core_clk   130        0.0%          0.0%
``u_lock_detector``      core_clk   35         0.0%          91.4%
``u_demapper``           core_clk   26         0.0%          96.2%
``u_axi_regs``           axi_clk    451        75.8%         75.8%
All                      core_clk   5256       41.0%         62.3%
All                      axi_clk    453        75.5%         75.5%
=======================  =========  =========  ============  ============

114 gates were added, on 1,410 registers. The registers left ungated mostly
load every cycle, such as the transmit pipe and the arithmetic stages. Four
banks of four or more that hold under an enable stay ungated, all in the
register file (73 registers): their enables read handshake registers that
the AXI reset clears through the test-mode bypass of its synchronizer, and
synthesis then counts them among its small sets (``lp/ungated_lp.csv``).
The report fails on any such bank without a reason.

Clock tree
~~~~~~~~~~

The core tree is the tree builder's, balanced at the registers through the
149 gates, with clusters of up to 30 sinks within 200 um. The nets of its
first three levels below ``clk`` take a non-default rule of double width and
double spacing on met3 and met4. The AXI tree and its balance stages are as
in the base. After the functional repair, hold is repaired once more in
shift mode with ``scan_en`` free, so that shift links between gated and
ungated flops are seen.

The plan was a trunk of large buffers from ``clk`` to taps in each band,
with the builder below the taps. Built so, with the taps' nets handed to the
builder, each tap's tree took the registers behind its gates as its own
sinks and came out with 1.1 to 3.5 ns of spread at the placement estimate;
building the gated branches first left 1.3 ns. A tree built level by level
by our own script, with each gate copied beside each group of its
registers and inverter levels above (run 055), reached 2.794 ns of mean
arrival, 0.649 ns of skew and 13.4 mW of clock power, and its trunk inputs
broke the slew limit. Those trials are in run record 054. On the released
placement, a bound of 0.2 ns on all skew, a tree of large cells alone and
the trunk rule on every level came no lower either (runs 071 to 073, run
record 065). The bound brought the spread to 0.374 ns at 3.489 ns of mean
arrival. The builder with clusters gave the lowest mean arrival and is
used.

Clock figures on the routed layouts with sign-off's parasitics at ss,
late arrivals with the constraints' derates (``make lp-figures``; sign-off
takes the midpoint of early and late, given in brackets):

============================  ======================  ======================
Figure                        Third (run 053)         Low-power (run 062)
============================  ======================  ======================
Core registers, mean          2.571 (2.449) ns        2.811 (2.677) ns
Core registers, latest        2.712 ns                2.986 ns
Core registers, spread        0.374 (0.356) ns        0.445 (0.424) ns
SRAM clock pins, mean         2.413 ns                2.779 ns
Core gate clock pins, mean    1.756 ns (34 gates)     2.071 ns (148 gates)
AXI registers, mean           2.618 ns                2.982 ns
Clock buffers and inverters   824                     1007
Levels, port to register      12                      13
Clock wire                    126,648 um              166,909 um
============================  ======================  ======================

A gate sits in the path of 62% of the core registers, and the tree puts
the others level with them, so every register pays about a gate's delay.
The mean arrival rose by 0.23 ns and the spread by 0.07 ns, against the aims
of 0.3 ns less and no more. Setup at ss gained 0.427 ns (+0.461 ns against
+0.034 ns) and hold at ff stays met (+0.074 ns), in both modes.

Power
~~~~~

Sign-off's power on the locked workload (runs 053 and 062):

=======================  ==============  ==============
Part (mW)                Third           Low-power
=======================  ==============  ==============
All                      125.41          122.24
Macros                   73.64           73.64
Logic (all less macros)  51.78           48.60
Clock network            9.29            9.08
Sequential               14.63           11.40
Combinational            27.86           28.11
Leakage                  0.076           0.076
=======================  ==============  ==============

Logic power fell by 6.1%, against the aim of 15%. The gates took 3.2 mW off
the registers. By instance, 14.1 mW is in the 15,059 repeaters that
timing repair puts on data nets, and 25.5 mW of the logic's power is
switching. ``make lp-power-by-unit`` gives each gate and repeater to the
unit whose registers most of its loads reach:

==============================  =========  =========  ========
Unit (run 062, mW)              Gates      Registers  Total
==============================  =========  =========  ========
Weight estimator, lanes         8.93       2.43       11.36
Weight estimator, rest          3.16       1.62       4.79
DFE, tap pairs                  3.64       0.52       4.16
DFE, rest                       2.34       1.65       3.99
Finger engine                   1.82       1.10       2.92
Output ports                    2.60                  2.60
Transmit pipe                   1.60       0.64       2.24
==============================  =========  =========  ========

The datapath registers change on about a quarter of the edges, and the
transmit pipe on half, so gates do not reach that power. The layout
tool's settings that weigh power against area and period, power recovery,
placement without its own repair, denser placement and placement priced by
the workload moved logic power by -0.6 to +0.5 mW, within what a small
change of the layout moves it (run records 054 and 065,
``tools/README.rst``).

100 MHz grade
-------------

The 100 MHz grade (``rdfe_fast``) is the low-power revision's netlist form
synthesized for 10.000 ns and laid out again with that revision's stages
(``fast/fast.mk`` runs them in ``build/fast/pnr``). Floorplan, grid, scan
architecture and spare plan are held as before, and the same four checks
hold them, each with its failing copy (``make fast-checks``). Utilization
at the floorplan is 47.33% of the held core, and 52.5% routed, against the
low-power revision's 45.93% and 51.0%.

Placement
~~~~~~~~~

Synthesis at 10.000 ns builds faster arithmetic, 53,497 cells with the
eight SRAMs (53,489 without, as sign-off counts) against 43,952, on the
same 5,709 registers and 149 gates. Placement is unchanged:
the same density of 0.55, timing-driven, no region bounds. The trial (run
record 078) found every path class logic-bound, with 0.004 to 0.018 ns of
wire on each worst path, so no register was copied and no unit was
fenced. After the tree's repair, routing reads +0.065 ns on the flow's own
extraction and sign-off +0.196 ns, with the tap update and the weight
multiply as the two tightest classes. Global routing ends 12 tracks over
the reserve on 11 edges, all with free tracks, mostly on met2 in the
central gap, and detailed routing leaves no violation.

Clock tree
~~~~~~~~~~

The tree is the low-power revision's (``lp/cts.tcl``): the builder's,
balanced at the registers through the gates, clusters of 30 within
200 um, the double rule on the first three levels, and six delay stages
ahead of the AXI tree. Its 5% derates cost 0.29 to 0.30 ns of each worst
path before the common-path credit, about a tenth of the insertion, as
planned. No skew is spent on timing.

The planned trunk was tried again with each tap's tree built below the
gates that it drives (``fast/trunk.tcl``, run 079): a root buffer at
``clk``, a hub in the central band and five taps, with the tap nets, every
gated net and the AXI clock handed to the builder. The gates then stay
sinks of their tap's tree, as intended, but the builder balances none of
the trees against the others. At the clock-tree stage the core registers
came out at 3.594 ns mean arrival against 2.829 ns for the builder's tree,
with sinks from 0.882 ns (an SRAM clock pin) to 5.450 ns, so the trunk is
not used.

Clock figures on the routed layout with sign-off's parasitics at ss,
late arrivals with the constraints' derates (``make fast-figures``;
sign-off's midpoint of early and late in brackets):

============================  ======================  ======================
Figure                        Low-power (run 062)     100 MHz grade (run 081)
============================  ======================  ======================
Core registers, mean          2.811 (2.677) ns        3.080 (2.933) ns
Core registers, latest        2.986 ns                3.257 ns
Core registers, spread        0.445 (0.424) ns        0.510 (0.485) ns
SRAM clock pins, mean         2.779 ns                3.060 ns
Core gate clock pins, mean    2.071 ns                2.306 ns
AXI registers, mean           2.982 ns                3.080 ns
Clock buffers and inverters   1007                    1114
Levels, port to register      13                      13
Clock wire                    166,909 um              163,036 um
============================  ======================  ======================

The grade's tree is 0.26 ns deeper and has 107 more buffers and
inverters, over a placement of 81,113 cells against 64,386 (sign-off's
count of placed cells).

Power
~~~~~

Sign-off puts 143.33 mW on the locked workload (run 081), of which 78.80 mW
is in the SRAMs and 64.54 mW in the logic, against 73.64 and 48.60 mW at
12.019 ns. ``make fast-figures`` gives the logic's share by class and unit:
repeaters on data nets take 18.19 mW (14.1 mW in the low-power revision),
the clock network 11.15 mW and the registers 13.75 mW, and the weight
estimator's lanes stay first at 16.12 mW (11.36 mW). The workload runs the
same 16,185 core edges, so its energy is 23.20 uJ against 23.78 uJ, 11.85 nJ
against 12.15 nJ for each of its 1,957 LLR words. The grid is held, and the
static drop rises from 0.38% to 0.45% (8.1 mV) of the 3% limit.

Compact derivative
------------------

The compact derivative (``rdfe_compact``) is the low-power revision's
synthesized netlist, constraints, scan stage, tree and spare plan in a
smaller die. ``compact/compact.mk`` runs its stages in ``build/compact/pnr``.
The floorplan and placement scripts are its own (``compact/floorplan.tcl``,
``compact/place.tcl``), and the rest are the low-power revision's.

Outline
~~~~~~~

The outline is sized as the base's is, from 62% starting utilization
instead of 46%, with the same core margins and whole rows and sites.

=============================  ==================  ==========================
Quantity                       Value               Source
=============================  ==================  ==========================
Standard-cell area             0.4134 mm2          low-power netlist
Macro area                     1.5257 mm2          8 x 479.78 x 397.5 um
Core area needed               3.1276 mm2          (cells + macros) / 0.62
Core margin                    10.12 x 10.88 um    22 sites, 4 rows
Die                            2535.06 x           twice as wide as high
                               1267.52 um
Core                           2514.82 x           458 rows of 5467 sites
                               1245.76 um
Die area                       3,213,239 um²       locked ceiling 3,225,000,
                                                   25.5% under the base
Utilization at the floorplan   61.90%              cells and macros over core
=============================  ==================  ==========================

Macro field
~~~~~~~~~~~

The rows, orientations and branch columns are the base's. The widths across
the core are chosen by the trials of run record 084, and the central gap
takes what remains.

=====================  =========  =========================================
Item                   Width      Reason
=====================  =========  =========================================
Edge gap               20.24 um   44 sites, 10 um of rows beside the halo;
                                  the base's 39.10 um held almost no cells
Channel inside a pair  45.00 um   25 um of rows between the halos, enough
                                  for taps and the read-address registers
Central gap            465.22 um  the rest, for the south-north traffic
=====================  =========  =========================================

So 2 x 20.24 + 4 x 479.78 + 2 x 45 + 465.22 = 2514.82 um. Across the height
the strips keep the base's rule of a row top 0.8 um above a multiple of
6.9 um, which gives a south strip of 47.82 um, a band of 354.60 um and a
north strip of 48.34 um. The halos, channel mouths and pin layers are the
base's. The plan's first field kept the base's channels and edge gaps, and
its central gap of 397.50 um ended global route 64 tracks over the reserve
(run record 084).

Pins
~~~~

Each signal pin keeps the base's edge, layer, shape and order along its
edge. ``compact/pins.py`` takes each pin's place as a fraction of the
base's edge, and the floorplan stage puts it at that fraction of the new
edge on the nearest track, at least two tracks from the pin before it.
The frozen check of sign-off holds ports and pin order against the base's
final DEF.

Placement
~~~~~~~~~

Placement is timing-driven and routability-driven at a density of 0.50,
where the base's is timing-driven at 0.55. The cells take 41% of the rows
outside the halos (24% in the base's outline), and the routability pass
lets the band's edge units spread into the gap and the strips. Region
bounds are not used. Routed utilization is 68.4%.

Power grid
~~~~~~~~~~

The grid is the base's script on the new outline: met4 straps in the cell
areas, met5 straps across the die, both at 27.6 um, and feeds at both ends
of every met5 strap, 90 points a net (``signoff/rdfe_compact_power.toml``,
``make compact-power-sources``). With edge gaps narrower than the pitch,
the grid generator adds one met4 strap of each net in each edge gap beside
the macro rows. ``make compact-check-grid`` holds widths, pitch, offset from
the core and the met5 reach to the base's and lists those added straps.
The static drop is 0.34% (6.0 mV, run 085), under the low-power revision's
0.38%, so the band keeps the full met5 pitch. The straps are shorter, which
outweighs the denser band.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spare stage derives its bins from the core, so the compact gets 10 x 5
bins of 251.48 x 249.15 um, with the same 84 modules and cells. Every
register lies within 300 um of a spare of each type, the largest distance
being 299.4 um (``make compact-check-spares``). The eight chains are
stitched by location as in the base, chain 7 on ``axi_clk``.

Clock tree
~~~~~~~~~~

The tree is the low-power revision's method (``lp/cts.tcl``). Over rows
41% full it comes out with 1139 core buffers and inverters against 953 and
reaches the core registers at 2.962 ns against 2.677 ns (sign-off's
midpoint at ss), with a spread of 0.430 ns against 0.423 ns, so the
smaller die did not shorten it (run record 085). Hold at ff is +0.086 ns in
both modes.
