Coimbra-RDFE second revision: timing ECO to 83.2 MHz
====================================================

The second revision runs the core clock at 83.2 MHz (10.4 Msym/s) where the
first runs it at 80 MHz. It is the first revision's routed database with a
few cells resized, so it has the same RTL (frozen at commit ``0ade19c``),
pins, outline, power grid, clock tree and spare cells. The change came after
netlist freeze, so it is made by timing ECO rounds on the routed base and
proved equal to the RTL after every round. No RTL or test changes with it,
and ``eco/`` holds no patch.

Release 1.1 adds spare cells to the base layout (floorplan and clocking
notes, section Spare cells), so the first revision was laid out again and
the rounds were run again on the new base. The figures below are those of
release 1.1; release 1.0's are in run records 011 to 015.

Constraints
-----------

``constraints/eco/rdfe_func_eco.sdc`` is the functional SDC of the second
revision. It differs from the first revision's only in the two periods:

=============================  =================  =================
Item                           80 MHz             83.2 MHz
=============================  =================  =================
core_clk period                12.5 ns            12.019 ns
axi_clk period                 25.0 ns            24.038 ns
Setup uncertainty, core_clk    0.375 ns           0.375 ns
Setup uncertainty, axi_clk     0.75 ns            0.75 ns
Hold uncertainty               0.05 ns            0.05 ns
Clock-port skew bound          0.1 ns             0.1 ns
Port budgets                   percentages of     the same
                               the period         percentages
Derates                        5% on cells and    the same
                               wires, 10% on the
                               SRAM
=============================  =================  =================

83.2 MHz is 12.0192 ns, so the period is rounded down to 12.019 ns and
axi_clk is twice that. The uncertainty stays at the first revision's
values, which the specification sets as a floor for both revisions. They
are 14 ps and 29 ps above 3% of the new periods. The shift mode is
unchanged.

Rounds
------

Each round is a script in ``eco/`` that reads the stage before it with its
extraction at maximum RC, changes cells, legalizes only the changed cells
with all others locked, removes the wires of every net on a changed cell,
and routes those nets again (incremental global routing, detailed routing,
antenna check). It then fills the rows and writes its database, DEF,
netlist and extraction. ``make eco`` runs the rounds, ``make eco-eq``
proves each round's netlist equal to the RTL, and ``make eco-checks`` runs
the scan shift, reset, floorplan, grid, clock wiring and change-count
checks on the result.

The frozen parts are held by the scripts themselves: clock nets, clock
buffers, clock gates and every register are set dont_touch, sizing keeps
the logic (no pin swap, rebuilt cone or copy), the clock tree is never
repaired, and a round stops if a clock net would be rerouted.

The detailed router does not keep strictly to the nets whose wires were
removed. To clear its own spacing conflicts it also rewired 27 signal nets
beside the changed cells, on top of the 313 nets of those cells, in release
1.1 (22 beside 245 in 1.0). ``scripts/compare_wires.py`` compares every
net's wiring between the base and the final DEF (``make eco-check-wires``).
It lists those neighbours and fails if any of the 861 clock nets was
rewired. None was. A copy with one clock wire moved by a track fails it
(``make eco-check-wires-test``).

The rounds' timing uses OpenRCX with the kit's rules and the sign-off
extraction's cut resistances, and agrees with the sign-off command's to
within 1 ps on the base of release 1.1 (2 ps on 1.0's). Figures below are
setup at ss_100C_1v60 and hold at ff_n40C_1v95, each timed in a session
with that corner alone.

=======  ==========================  ========  ========  =========  =========  =========  =============
Run      Stage                       WNS (ns)  TNS (ns)  Failing    Hold (ns)  Disturbed  Equivalence
                                                         endpoints             cells
=======  ==========================  ========  ========  =========  =========  =========  =============
032      Base, 12.019 ns             -0.242    -1.980    29         +0.086     0
034      Round 1, sizing             +0.028    0         0          +0.086     85         exit 0
035      Round 2, sizing again       +0.037    0         0          +0.086     40         exit 0
=======  ==========================  ========  ========  =========  =========  =========  =============

The base of release 1.1 starts 0.07 ns further from 12.019 ns than 1.0's
did, and the weight multiply of the weight estimator now holds most of the
failing endpoints (15 of 29) where 1.0's were mostly in the LMS product.
Every failing path is still logic-bound, so the round scripts of 1.0 were
run unchanged. Round 1 sized the cells on the failing paths (78 up, 7 down)
and closed every class at +0.028 ns. Round 2 sized again from round 1's
extraction with a 0.05 ns margin (36 up, 4 down) and left +0.037 ns.
Neither round added a buffer or a cell, and no new hold, slew, capacitance
or fanout violation appeared at any corner or mode. Run record 032 gives
the paths and figures.

The spare cells are dont_touch in the database and the registers, spare
flops included, are frozen by the round scripts, so the rounds leave every
spare as it stands. ``make check-spares-eco`` holds every spare of the
final DEF to the base's place, orientation and cell, and to its tie-off.

Disturbed cells
---------------

The budget counts standard-cell instances of the base without taps, fill
and SRAMs: 64,963 cells in release 1.1, the spares included, so 3% is
1,948. The sign-off command's frozen check on the final database (run 036)
gives:

======================  =====
Figure                  Cells
======================  =====
cells_added             0
cells_removed           0
cells_resized           121
cells_moved             35
======================  =====

Every moved cell but one is one that grew and was legalized a few microns
away; the one left was resized in round 1 and set back in round 2. So 122
distinct cells (0.19%) are disturbed. Counted per round (85 and 40) the
sum is 125, and adding moves as if they were separate cells gives 160
(0.25%). Every count is far under the budget. In release 1.0 the figure was
91 cells of 63,289 (0.14%).

Sign-off
--------

``signoff/rdfe_eco.toml`` includes the same locked limits as the first
revision and adds a goal of at most 12.0193 ns on ``period_ns`` and a
[frozen] table. The table starts from the base routed DEF and keeps ports,
pins, pin order, outline, clock tree and logic, with met5 as a frozen
layer. The command does not compare the grid below met5, so
``scripts/compare_grid.py`` compares the special wiring of VPWR and VGND on
met1 to met5 between the base and the final DEF (``make eco-check-grid``,
which also shows that a copy with one met4 strap moved by a track fails).

Metal-only changes
------------------

The third revision is the second revision's masks with one functional
change made in metal: each LLR field of ``6'b100000`` leaves the block as
``6'b100001`` (specification, *Demapper*). No cell is added, moved, resized
or removed. Release 1.3 makes the clip after the LLR registers with 24 of
the 1,092 spare cells of release 1.1. It replaces the form of release 1.2,
which clipped before the registers and failed the slew limit (below).

Sources
  The frozen RTL, model, case generator and testbench are not edited.
  ``eco/meco`` holds the change as patches (``rtl``, ``model``, ``cases``
  and ``bench``), which ``make meco-src`` applies with no fuzz to copies in
  ``build/meco/src``. ``design_meco.json`` names those copies and the cases
  that the patched generator writes to ``build/meco/cases``. The RTL patch
  keeps the LLR registers of the demapper (``llr_data``) with their frozen
  next-state logic, renames the demapper's output to ``llr_out`` and sets
  bit 0 of each field to ``Q0 | (Q5 & ~Q1 & ~Q2 & ~Q3 & ~Q4)``. Every
  register of the layout therefore pairs with one of the patched RTL.

Output-side form
  Each field's clip reads its six register bits and drives the input pin of
  bit 0's port buffer. Only that pin moves. The other loads of the bit-0
  net, the next flop's scan input among them, stay where they are, so the
  scan chains trace exactly as in the second revision. A field takes six
  gates of six types and fits one spare module: OR2 and NOR2 on bits 1 to 4,
  a MUX2 with one input tied low as an AND with inverted select, an A21OI
  with bits 5 and 0, an INV and the module's BUF_4 for the run to the port
  buffer (``eco/meco/fix.gates``).

Reach
  The flow buffered each register output toward its port buffer at the top
  edge, so every bit has several copies: the register's own net, the nets
  of the flow's buffers and inverter pairs, and the port buffer's input.
  ``eco/reach.py`` lists the 58 copies of the 24 outputs from the second
  revision's DEF and reads, through ``eco/reach_nets.tcl``, each copy's
  driver, load and slew at ss_100C_1v60. It then estimates the slew of a
  tap from each spare module. The tap adds the reach to the net's present
  wiring times a wire capacitance per um, and the driver's Liberty
  transition rises with it. The capacitance per um (0.206 fF) and a scale on
  the transition (0.994) are fitted on the 25 nets that run 042 tapped,
  whose estimates came within -0.078 and +0.115 ns of the measured slews.
  A tap passes when its estimate is within 0.5 ns less the largest
  under-estimate, 0.422 ns. The fit is kept in
  ``eco/meco/reach_calibration.csv``, written by
  ``make meco-reach-calibration`` from run 042's layout. The table is in
  run record 047.

Spare map
  ``eco/map_spares.py`` places each gate on a free spare of its type so
  that the summed wire is least, with the reach estimate as a hard bound on
  every tap and new net. It starts from each order of the four fields,
  improves by moves and swaps, and fails on any estimate over the bound.
  The gate list names the copy of each bit: the one with the lowest
  estimate from the module that the map chose. Fields 1 and 2 read their
  bit 0 from the port buffer's own input net, whose only load is the port
  buffer, so that net keeps a load once the port buffer leaves it. The
  fields land in modules 73 (field 0), 67 (field 1), 80 (field 2) and 79
  (field 3); the worst estimate is 0.402 ns.

Routing
  ``eco/metal.tcl`` works in a scratch session on the second revision's DEF
  (a session on the database stops the layout tool). It applies the
  connection edits, then turns every net that the edits do not touch into a
  special net with its own shapes as special wires, each rectangle and each
  via at its origin. The router then sees them as fixed metal and routes
  the 52 changed nets alone (24 tapped copies, 4 tie nets and 24 new nets)
  on met1 to met4. The held shapes are dropped before the scratch DEF is
  written, and ``eco/splice_def.py`` copies the changed nets' statements
  into the second revision's DEF, which it otherwise copies line for line
  after comparing every layout section. ``eco/metal_final.tcl`` reads the
  patched DEF, sets dont_touch again on every unused spare and tie net,
  checks placement, macros, the grid and antennas (a violation stops the
  stage, since repair would add diodes), and writes the database and
  netlist. The GDS is merged from the patched DEF.

Masks
  ``scripts/check_masks.py`` XORs the merged region of every layer and
  datatype of the two GDS files and fails on any change up to li1, on via4
  and met5, and on any layer that only one file holds. Merged regions are
  compared, because a shape-by-shape comparison reports li1 changed by via
  enclosures that lie inside pins. Release 1.3 changes mcon (new pin vias),
  met1, via and met2 (the new gates' pins and short wires), and via2, met3,
  via3 and met4. The copies that the clip taps were wired to the port
  buffers on met3 and met4, and a tapped net is routed again whole, so
  their long runs move. The four runs from the clip to the port buffers
  (120 to 410 um) use the same layers.

Checking
  ``make meco-checks`` runs scan shift, the four-state reset, the scan
  trace compared flop for flop with the second revision's, the floorplan
  and scan check, the grid comparison below met5, the wiring comparison of
  every net (``scripts/compare_wires.py --changed``: no cell moved, only the
  listed nets differ, none of the 861 clock nets), the spare-cell check with
  ``--used`` (every spare where the base has it, used ones driving a load,
  every register within 300 um of a free spare of each type), the mask
  check and the equivalence of the patched netlist with the third
  revision's RTL. ``make meco-proof`` proves the patched RTL equal to the
  frozen RTL with each ``6'b100000`` field mapped to ``6'b100001``, in one
  job over the whole block with its registers paired (21 minutes) and in a
  second from both resets, and ``make meco-proof-test`` shows that three
  wrong clippings are rejected (``eco/meco/proof/README.rst``).
  ``make meco-reports`` gives the slack of every LLR port before and after
  the change and the measured slew of every tapped and new net.

Sign-off of the third revision
  ``signoff/rdfe_meco.toml`` includes the locked limits, keeps the period
  goal of 12.0193 ns, names ``design_meco.json`` and takes ``files.synth``
  from the synthesis of the patched RTL (``make meco-synth``). Its [frozen]
  table starts from the second revision's final DEF and keeps base layers,
  clock tree, ports, pins, pin order and outline, with met5 as a frozen
  layer; no entry of ``except`` is needed. Run record 048 has the figures.

Why the clip before the registers failed
  Release 1.2 tapped the 24 nets on the LLR registers' D pins. Their
  drivers (o21ai_0 to a22o_1) were sized for a few microns and allow some
  30 to 100 um of tap under the 0.5 ns limit, while every spare module lies
  40 to 180 um away. The four maps of run 041 differ, but every one taps
  the same weak nets, so the form failed whatever the map did (run 042: 44
  pins over the limit, worst 0.98 ns). It also needed the load enable in
  the term, and registers whose contents differ from the frozen ones, which
  split the proof in three. After the registers, the copies that the flow
  already buffered toward the top edge carry the value with buf_4 and
  buf_6 drivers and run past modules 79 and 80.

Response-valid clear
--------------------

The AXI protocol has a slave drive BVALID and RVALID low during reset
(AMBA AXI protocol specification, Reset). Up to release 4.0 both registers
took the synchronized AXI reset alone, which acts only after the second
``axi_aclk`` edge that samples ``axi_aresetn`` low, so a response that
waited when the pin fell stayed visible for that edge. The mended slave
clears the two registers with the AND of the pin and the synchronized
reset (interface, Reset timing); nothing else in the RTL changes.

Every revision carries the mend, and every layout of release 4.0 takes it
in metal alone, through one spare AND gate, so that no cell is added,
moved or resized and the clock tree and grid stay as they are.

Sources
  ``eco/valid/rtl.patch`` (``make valid-patch``, from the repository) turns
  release 4.0's RTL into the mended RTL. The layouts are built from
  release 4.0's sources: make takes the patch back on copies in
  ``build/valid/before``, and the first revision's synthesis and the
  low-power copies of the low-power revision, the grade and the compact
  read those copies, so that every layout comes out as in release 4.0.
  The mended sources are synthesized as well (``make valid-synth``); those
  netlists are the ones that sign-off compares each final layout with.

Edits
  ``eco/valid/edits.py`` reads a revision's final DEF. It finds the two
  valid registers, the pin's net at the first stage of the AXI
  synchronizer and the synchronized reset at the BVALID register's clear,
  and checks that both registers' clears come from the synchronizer's
  output, and the pin's net from the pin, through buffers alone. It then
  takes the free spare AND gate with the least summed distance to the two
  registers and the two nets and writes five connection edits: A to the
  pin's net, B to the synchronized reset, X to a new net
  ``u_axi_regs.valid_rst_n``, and both clears onto that net. The second
  and third revisions keep the first revision's logic and cells, so they
  take its spare (module 78), and the other three choose their own. The
  compact's AXI synchronizer lies some 700 um below the slave, and its
  first stage's net reached the spare at 1.315 ns of slew against 0.5 ns,
  so the compact taps the buffered copy of the pin nearest to the spare
  (``--pin-tap nearest``), a ``buf_12`` output 150 um away.

Routing
  The edits go through the metal-only stage of the third revision
  (``eco/metal.tcl``, ``eco/splice_def.py``, ``eco/metal_final.tcl``) on
  each revision's final DEF, with the router at four threads and on met1
  to met4. The five changed nets are the pin's net, the two reset nets
  that the clears leave, the module's tie net and the new net.

Checking
  ``make valid-checks`` holds each result to its base: only the listed
  nets differ and no clock net (``scripts/compare_wires.py --changed``),
  the grid below met5 is equal, every spare stays where the base has it
  and the used ones drive a load, the masks change on the routing layers
  alone (``scripts/check_masks.py``), and the scan chains trace flop for
  flop as the base's. A copy with a clock wire moved by a track fails the
  wiring comparison. ``make valid-proofs`` proves the first two
  revisions' final netlists equal to the mended RTL and the low-power
  revision's, the grade's and the compact's to the mended low-power
  sources: the paired jobs with the hints of the synthesis that each
  layout comes from, the jobs from both resets with those of the mended
  synthesis (``tools/README.rst``); ``make meco-eq`` proves the third
  revision's against its patched RTL. ``make valid-timing`` gives the
  worst recovery and removal path through each used spare with the own
  extraction.

Sign-off of the clear
  Each configuration judges ``build/valid/REV`` and compares it with the
  synthesis of its mended sources. The second revision's frozen check
  starts from the first revision with the clear, the third's from the
  second with the clear, so both keep what they kept before. A crossing
  entry of scheme ``other`` lists the pin's path to the two clears ahead
  of the synchronizer entry, since that path is no synchronizer; sign-off
  takes it on its reason. Run record 089 has the figures.
