Coimbra-RDFE second revision: timing ECO to 83.2 MHz
====================================================

The second revision runs the core clock at 83.2 MHz (10.4 Msym/s) where the
first runs it at 80 MHz. It is the first revision's routed database with a
few cells resized, so it has the same RTL (frozen at commit ``0ade19c``),
pins, outline, power grid and clock tree. The change came after netlist
freeze, so it is made by timing ECO rounds on the routed base and proved
equal to the RTL after every round. No RTL or test changes with it, and
``eco/`` holds no patch.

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
removed. To clear its own spacing conflicts it also rewired 22 signal nets
beside the changed cells, on top of the 245 nets of those cells.
``scripts/compare_wires.py`` compares every net's wiring between the base and
the final DEF (``make eco-check-wires``). It lists those neighbours and fails
if any of the 906 clock nets was rewired. None was. A copy with one clock
wire moved by a track fails it (``make eco-check-wires-test``).

The rounds' timing uses OpenRCX with the kit's rules and the sign-off
extraction's cut resistances, and agrees with the sign-off command's to
within 2 ps on the base. Figures below are setup at ss_100C_1v60 and hold
at ff_n40C_1v95, each timed in a session with that corner alone.

=======  ==========================  ========  ========  =========  =========  =========  =============
Run      Stage                       WNS (ns)  TNS (ns)  Failing    Hold (ns)  Disturbed  Equivalence
                                                         endpoints             cells
=======  ==========================  ========  ========  =========  =========  =========  =============
011      Base, 12.019 ns             -0.171    -0.743    16         +0.093     0
012      Round 1, sizing             -0.018    -0.029    2          +0.093     59         exit 0
013      Round 2, sizing again       +0.046    0         0          +0.093     34         exit 0
=======  ==========================  ========  ========  =========  =========  =========  =============

Round 1 sized the cells on the sixteen failing paths (53 up, 6 down) and
reached +0.032 ns on its own estimate, but the 173 nets it rerouted came
out a few fF heavier and a side branch of the lane 1 LMS product ended
0.018 ns short. Round 2 sized again from round 1's extraction with a 0.05
ns margin and closed every class. Neither round added a buffer or a cell,
and no new hold, slew, capacitance or fanout violation appeared at any
corner or mode. The run records give the paths and figures.

Disturbed cells
---------------

The budget counts standard-cell instances of the base without taps, fill
and SRAMs: 63,289 cells, so 3% is 1,898. The sign-off command's frozen
check on the final database gives:

======================  =====
Figure                  Cells
======================  =====
cells_added             0
cells_removed           0
cells_resized           91
cells_moved             44
======================  =====

Every moved cell is one that grew and was legalized a few microns away, so
91 distinct cells (0.14%) are disturbed. Counted per round (59 and 34,
two of them in both) the sum is 93, and adding moves as if they were
separate cells gives 135 (0.21%). Every count is far under the budget.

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
