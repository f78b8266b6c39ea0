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

From release 1.1 both revisions carry 84 modules of spare cells (floorplan
and clocking notes, section Spare cells). A logic change found after the
masks is then made by rewiring the spares in met1 to met4 and their vias,
with every cell where it stands. No such change has been made and the steps
below have not been tried on this block; they say how one is to be made.

Finding spares
  ``make spare-maps`` writes ``spare_map.csv`` beside each revision's layout
  (``build/pnr`` for the first, ``build/eco`` for the second): instance,
  type, cell, module, lower-left corner in um, orientation and tie net. For
  each cell that the change needs, take the nearest unused spare of that
  type to the registers and nets it joins. Every register lies within
  300 um of a spare of each type.

Connecting them
  In a session on the routed database, clear dont_touch on each spare to be
  used and on its module's tie net (``setDoNotTouch 0``), disconnect the
  spare's inputs from ``spare_mNN_lo`` and connect them to their new nets,
  and connect its output to the net it is to drive, after that net's old
  driver has been taken off. A spare flop's ``CLK`` goes to a leaf net of
  the tree of its clock near the module and its ``RESET_B`` to that domain's
  synchronized reset; hold and skew on that leaf are then timed again. The
  unused inputs of a used spare stay on the tie net, and the tie cell and
  the other spares of the module stay as they are.

Routing
  As the closing notes of the sign-off command describe: incremental global
  routing around the reconnection, ``odb::dbWire_destroy`` on each touched
  net, then detailed routing, with no legalization, since no cell moves. The
  router also moves neighbouring wires (section Rounds), so a change that
  must keep other masks makes the held nets special first, as those notes
  describe.

Checking
  The changed netlist is proved equal to the changed RTL, and the sign-off
  configuration of the revision gives the verdict, with a [frozen] table
  that starts from the layout before the change. The spare-cell check takes
  a file of the used spares (``--used``): those must still stand where the
  plan put them and are exempt from the tie and load checks, and the rest
  must still be tied and unloaded.

