Coimbra-RDFE integration
========================

Coimbra-RDFE is one flat sky130hd block (``rdfe``), 2937.56 x 1468.80 um,
with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. It comes in
three revisions. The first runs ``core_clk`` at 80 MHz and was signed off in
run 033 (release 1.1; run 008 in release 1.0). The second runs it at 83.2
MHz and was made from the routed first revision by a timing ECO that only
resizes cells (run 036; run 015 in 1.0). The third (release 1.3, run 048)
is the second with one change made in metal through the spare cells: its
LLRs are clipped to -31..+31, so the FEC decoder never receives
``6'b100000`` (interface, *Samples and LLRs*). To the chip the three differ
in the clock period, in that LLR code and in the timing of four LLR bits
(*Port budgets*), because pins, outline, power grid, clock tree and cells
are the same in all of them. The low-power revision (release 2.0, run 062)
is a new layout of the third revision's function at 83.2 MHz with clock
gates, and the 100 MHz grade (release 3.0) is that revision laid out again
for a 10.000 ns core clock. Both keep the base's pins, outline, power grid
and macro field (*Differences between the revisions*). The compact
derivative (release 4.0) is the low-power revision's netlist in a smaller
die of 2535.06 x 1267.52 um, with its own pin places and feed points
(*Compact derivative*). Ports and registers
are described in the interface document (*Coimbra-RDFE interface*).

Hand-off views
--------------

We build the views from the routed layout with ``make views REV=base`` for
the first revision, ``make views REV=eco`` for the second and
``make views REV=meco`` for the third. They go to ``build/views/REV`` and
are not committed. The
target also checks the abstract and both sets of mode constraints, and each
check must reject a broken copy.

=============  ======================================  =====================================
View           Files                                   Note
=============  ======================================  =====================================
Layout         ``rdfe.gds``                            cells and SRAMs merged in
Abstract       ``rdfe.lef``                            layers blocked over the die, supply
                                                       pins on met5
Timing models  ``rdfe_ss_100C_1v60.lib``,              functional mode, each with the
               ``rdfe_tt_025C_1v80.lib``,              parasitics of its corner
               ``rdfe_ff_n40C_1v95.lib``
Netlist        ``rdfe.v``                              routed, with the scan chains
Parasitics     ``rdfe_max.spef``, ``rdfe_nom.spef``,   maximum RC for ss, nominal for tt,
               ``rdfe_min.spef``                       minimum for ff
Constraints    ``rdfe_func.sdc``, ``rdfe_shift.sdc``   stand-alone, no sourced files
=============  ======================================  =====================================

The timing models are written without a driving cell on the inputs, so the
top's drivers are timed into them. They hold the block's 5% derates in their
setup and hold checks but not in their clock-to-output delays, so the top
must derate the block's arcs as it derates its own cells. In the stand-alone constraints the port
budgets count from a reference register, the one nearest the mean clock
arrival at both the slow and the fast corner. ``make views-readback`` builds
a top that holds one block from the abstract and the models, and compares its
port slacks at ss and ff with those of the flat block.

Clocks
------

``core_clk`` enters at ``clk`` on the south edge and ``axi_clk`` at
``axi_aclk`` on the north edge. ``axi_aclk`` is ``clk`` divided by two
outside the block and in phase with it, so it rises with every second rising
edge of ``clk``. Paths between the two clocks are ordinary timed paths with
no synchronizer.

================  ============  ==============  ===============  ===============
Clock             Port          First revision  Second revision  Uncertainty
================  ============  ==============  ===============  ===============
``core_clk``      ``clk``       12.5 ns         12.019 ns        setup 0.375 ns,
                                                                 hold 0.05 ns
``axi_clk``       ``axi_aclk``  25.0 ns         24.038 ns        setup 0.75 ns,
                                                                 hold 0.05 ns
Both, scan shift  both          40.0 ns         40.0 ns          setup 1.2 ns,
                                                                 hold 0.05 ns
================  ============  ==============  ===============  ===============

The chip must bring the rising edges of ``clk`` and ``axi_aclk`` to the
block's pins within 100 ps of each other, in either order. The two ports sit
on opposite edges and are fed by separate branches of the chip's clock. A
skew of 150 ps breaks hold on paths between the clocks while the block's
timing stays clean (*Coimbra-RDFE design review*, S2), and such a hold miss
cannot be repaired by slowing the clock. The SDC of both modes and both
revisions adds the 100 ps to the setup and hold uncertainty of the paths
from ``core_clk`` to ``axi_clk`` and back, so the block closes for any skew
inside the bound.

Inside the block, the sign-off of run 033 (release 1.1) gives these mean
arrivals at the registers that face the ports, with the largest spread of
one such register from the mean, and a clock slew of at most 98.5 ps at
the typical corner:

=====================  =======  =======  ======================
Mean register arrival  ss (ns)  ff (ns)  Largest spread, ss (ns)
=====================  =======  =======  ======================
``core_clk``           2.448    0.911    0.222
``axi_clk``            2.493    0.910    0.079
=====================  =======  =======  ======================

Release 1.0's trees (run 025) gave 2.564 and 2.554 ns at ss. The ECO of the
second revision leaves the trees as they are.

Resets
------

``rst_n`` resets the ``core_clk`` domain and ``axi_aresetn`` the
``axi_clk`` domain. Both are active low and may change at any time. Each
passes a two-stage synchronizer in its own clock domain, so the internal
reset is asserted and released only on that clock's edges; only the AXI
slave's two response valids are also cleared by the pin itself (below). Both clocks must
run while either reset is asserted. The edges at which a reset takes effect
are listed in the interface document (*Coimbra-RDFE interface*, Reset
timing).

* A core reset alone stops the datapath and clears finger state, taps,
  decision history, metrics, counters and sticky events. The register file
  keeps its contents and takes writes, ``STATUS`` bit 1 reads 1, and pending
  loads stay pending. After the reset each finger reloads from its
  ``DELAY`` and ``WEIGHT`` registers before it combines.
* An AXI reset alone returns the register file to its reset values and drops
  pending load and clear requests. The datapath keeps running and takes the
  reset configuration at the next frame start. With ``FINGER_EN`` at 0 no
  symbol is combined, and ``llr_valid`` stays low until the host writes the
  configuration again.

No port takes a transfer while the logic behind it is in reset. Samples are
taken only while the core is out of reset. ``s_axi_bvalid`` and
``s_axi_rvalid`` fall as soon as ``axi_aresetn`` is low, since the pin
clears them through an AND with the synchronized reset, so both are 0 at the
first ``axi_aclk`` edge that samples the pin low, as the AXI protocol asks
of a slave in reset. The ready outputs and ``irq`` are 0 from the second
``axi_aclk`` edge after ``axi_aresetn`` falls, and the first AW, W or AR
handshake after the release is at edge E3. That AND is the only path from a
reset pin to a register that bypasses the synchronizer; its timing
constraint is that of the pin (one ``axi_clk`` period, no hold check).
Hold ``axi_aresetn`` low for at least one whole ``axi_aclk`` period. A
shorter pulse that no edge samples still clears a waiting response, while
the rest of the slave does not see the reset, so the master would wait for
a response that never comes.
The SDC bounds the path from a reset pin to one period of its clock and
leaves out its hold check.

In ``test_mode`` both synchronizers are bypassed and the pins reach the
asynchronous clears directly. In ``func`` mode ``scan_en`` and
``test_mode`` must be held at 0.

Port budgets
------------

A budget is the share of the clock period that the chip may use outside the
block. For an input it is the latest arrival at the port, and for an output
the time that the chip needs after the port before the next edge. Budgets
count from the mean arrival of the clock at the block's registers, not from
the edge at the clock port, and all minimum delays are 0. The inputs are
timed with a ``sky130_fd_sc_hd__buf_4`` driver and the outputs with a load
of 10 fF. The figures in ns are computed as the percentage times the period
and rounded to 1 ps.

=============================  ===  ========  ======  ===============  ================
Ports                          Dir  Clock     Budget  First rev. (ns)  Second rev. (ns)
=============================  ===  ========  ======  ===============  ================
``sample_data``,               in   core_clk  40%     5.000            4.808
``sample_valid``
``tx_in``                      in   core_clk  50%     6.250            6.010
``llr_data``, ``llr_valid``    out  core_clk  45%     5.625            5.409
``tx_out``                     out  core_clk  50%     6.250            6.010
``s_axi_*`` inputs             in   axi_clk   50%     12.500           12.019
``s_axi_*`` outputs, ``irq``   out  axi_clk   50%     12.500           12.019
``scan_en``, ``test_mode``,    in   core_clk  50%     6.250            6.010
``scan_in``
``scan_out``                   out  core_clk  50%     6.250            6.010
``rst_n``                      in   core_clk  50%     6.250            6.010
``axi_aresetn``                in   axi_clk   50%     12.500           12.019
=============================  ===  ========  ======  ===============  ================

In the third revision, bit 0 of each LLR field (``llr_data[0]``, ``[6]``,
``[12]`` and ``[18]``) is combinational after its register, because the
clip is made there in metal. These four outputs can change more than once in
a cycle after a ``clk`` edge and are valid at the next edge, so the chip
must time them with the third revision's views. They arrive at the port
1.67 to 1.99 ns later than in the second revision at ss, which is up to 17%
of the period. Against the 45% output delay they keep at least 2.45 ns of
slack inside the block (``llr_data[6]``), where the second revision kept
4.03 ns on its worst LLR port (run record 048, own timing). The other 21
LLR outputs keep their registers and move by 0.32 ns or less.

Every output of the low-power revision, the LLRs included, is driven from a
register with its port buffer, as in the first and second revisions. Its
views (``make views REV=lp``) carry its own clock arrival, so the chip
times it with those views and not with the third revision's, although the
function at the pins is the same.

The 100 MHz grade keeps the same shares of its own periods, 10.000 ns on
``core_clk`` and 20.000 ns on ``axi_clk``, with the same uncertainty
(0.375 and 0.75 ns) and the same 100 ps bound between the clock ports. In
absolute terms the chip has less time outside the block:

=============================  ===  ========  ======  ===============  ================
Ports                          Dir  Clock     Budget  Low-power (ns)   100 MHz grade
                                                                       (ns)
=============================  ===  ========  ======  ===============  ================
``sample_data``,               in   core_clk  40%     4.808            4.000
``sample_valid``
``tx_in``                      in   core_clk  50%     6.010            5.000
``llr_data``, ``llr_valid``    out  core_clk  45%     5.409            4.500
``tx_out``                     out  core_clk  50%     6.010            5.000
``s_axi_*`` inputs             in   axi_clk   50%     12.019           10.000
``s_axi_*`` outputs, ``irq``   out  axi_clk   50%     12.019           10.000
``scan_en``, ``test_mode``,    in   core_clk  50%     6.010            5.000
``scan_in``
``scan_out``                   out  core_clk  50%     6.010            5.000
``rst_n``                      in   core_clk  50%     6.010            5.000
``axi_aresetn``                in   axi_clk   50%     12.019           10.000
=============================  ===  ========  ======  ===============  ================

The grade's front-end stays at 20 Msps. At 100 MHz a sample arrives every
five ``clk`` cycles, two samples make a symbol, and the block still needs
eight cycles a symbol, so it idles for two cycles of every ten. The sample
stream, ``sample_valid`` and the LLR stream therefore look to the chip as
they do at the lower rates, only with more ``clk`` cycles between pulses.
A faster front-end is not offered. Each branch keeps 512 samples in two
macros of 256 words, which is the 25.6 us that the specification requires
at 20 Msps (*Coimbra-RDFE specification*, Parameters and sizes). At
25 Msps the same memory would hold only 20.48 us, so start delays above
about 20 us would be clamped, and the grade keeps the low-power revision's
macro field.

In scan shift all ports have 50% of 40 ns, which is 20.000 ns. The byte
offsets ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are not read inside
the block, because the registers are 32-bit words.

Transmit pass-through
---------------------

``tx_out`` is ``tx_in`` two ``clk`` edges later, through two register
stages that the top must count in the modulator's transmit latency. The bus
enters on the west edge and leaves on the east edge. The stages have no
reset and keep running through a core reset, so ``tx_out`` is defined two
edges after ``tx_in`` is.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, and the SRAM pins
``vccd1`` and ``vssd1`` join them. The met5 straps, 1.6 um wide at a pitch
of 27.6 um, run across the whole die to the west and east edges, and they
are the supply pins of the abstract. The chip must feed both ends of each
met5 strap of both nets, 1 um inside the west and east edges, which gives
104 feed points a net. The sign-off drop analysis assumes these feeds.

The static drop inside the block is 0.38% (6.8 mV) on each rail against the
3% limit at 80 MHz (run 033), and 0.39% (7.0 mV) at 83.2 MHz (run 036). The
remaining 2.61% (3% less 0.39%) is left to the chip's grid up to the feed
points. The drop analysis takes each SRAM at a fixed 6 mW, the figure of
the sign-off limits.

The power on the workload run is 122.4 mW at 80 MHz (run 033) and 125.4 mW
at 83.2 MHz (run 036). At 80 MHz the power analysis puts 72.7 mW in the
SRAMs (run 033), an estimate from their typical-only view. That is more than the 48 mW that the drop analysis assumes
for the eight macros together.

Scan
----

All 5,709 flip-flops are scan flops on eight chains stitched by location.
No chain crosses between the clocks, and none carries a lock-up latch.

=======  ============  ===============
Chain    Clock         Flops
=======  ============  ===============
0 to 6   ``core_clk``  750 or 751 each
7        ``axi_clk``   453
=======  ============  ===============

``scan_in[i]`` feeds the first flop of chain ``i`` and the last flop drives
``scan_out[i]``. Chain 7 holds the register file and the AXI reset
synchronizer. A chain that would end on the first stage of a reset
synchronizer has its last two flops swapped, because that stage is the one
that can go metastable.

For shift the tester drives ``clk`` and ``axi_aclk`` at 25 MHz (40 ns) in
phase and holds ``scan_en`` and ``test_mode`` at 1 and both reset pins high.
``scan_en`` also opens the clock gates. The shift-mode SDC holds ``scan_en``
and ``test_mode`` at 1 by case analysis, and the functional SDC holds both
at 0. Shift closes with +9.708 ns of setup, +9.609 ns of recovery (from
``rst_n``) and +0.086 ns of hold slack (run 033), and the project's scan
shift check passes on the routed netlist.

Spare cells
-----------

From release 1.1 every revision carries 84 modules of tied-off spare cells,
1,092 cells and 10,825 um² of cell area, spread over the logic, so that a
logic change found after the masks can be made in the metal layers of the
block (floorplan and clocking notes, section Spare cells). To the chip:

* They have no function. Every spare input is tied low inside the block by
  a tie cell of its module, and every spare output is open. No port, pin,
  budget or timing arc of the block depends on them.
* They draw leakage only. From the Liberty tables, all 84 modules together
  leak about 4.6 nW at tt_025C_1v80 and 6.3 uW at ss_100C_1v60, and none of
  their nets switches.
* They add no clock load and no scan length. The spare flops' clock pins
  are tied low and they are on no chain, so the clock trees, the insertion
  delays and the chain lengths above include no spare. Timing tools list
  the 84 spare ``CLK`` pins as unclocked register pins, which the block's
  own checks allow by name; the chip's SDC needs no entry for them.
* The block's netlist view lists them as ordinary cells (``spare_mNN_*``),
  so chip-level LVS needs nothing special.

A change that uses spares is a change of the block. It goes through the
block's own flow (ECO notes, section Metal-only changes), and the spare-cell
map of each revision (``make spare-maps``) says where each spare stands.
The third revision uses 24 of them (no flop) in modules 67, 73, 79 and 80;
their map with places, distances and slew estimates is
``build/meco/layout/spare_map.csv``.

Limits of the timing figures
----------------------------

The SRAM has a typical-only timing view (TT, 1.8 V, 25 C). It is used at all
corners with a derate of 10% on its delays, in the block's sign-off and in
the timing models alike, so any timing figure on a path through an SRAM is
an estimate. The SRAMs are black boxes to the block's DRC and LVS, and metal
density was not checked (runs 033, 036 and 048). The chip-level checks must therefore
include the SRAM layouts.

Equivalence and unknown values
------------------------------

The equivalence check compares each netlist with the frozen RTL, with scan
shift held off. For the second revision it runs on the netlist of each
sizing round. The third revision's netlist is compared with its patched
RTL. The reference that the check builds from the RTL holds unknown
values in two kinds of select, and the check lets the netlist take any value
there.

* Parallel selects with an unknown default. An if and else-if pair whose
  conditions exclude each other becomes a parallel select, and its default
  arm (neither condition true) is a constant unknown. The register's hold
  covers that case. These are the AXI ready flags (``s_axi_awready``,
  ``s_axi_wready``, ``s_axi_arready``), the load and clear requests of
  ``rdfe_axi_regs``, the frame gap counter of ``rdfe_sample_writer`` and
  the delay accumulators of ``rdfe_finger_engine``.
* Index guards on the tap bank of ``rdfe_dfe``. The feedback read and the
  update pass select ``tap_i`` and ``tap_q`` with
  ``15 - 2 * feedback_pair - side`` and ``15 - 2 * pass_pair - side``. The
  index is 32 bits wide against a bank of 16 entries, so the reference
  gives an unknown for an index out of range. Both pair numbers are at most
  7, so the index always lies between 0 and 15.

The four-state reset run is the evidence that no control output is unknown
after reset. It runs on the RTL, on the synthesized netlist and on the final
netlist of the second revision. It fails when ``llr_valid`` is unknown after
the core reset has acted, or when an AXI ready, valid or response output or
``irq`` is unknown after the AXI reset has acted.

Differences between the revisions
---------------------------------

=========================  ======================  ======================  ======================  ======================
Item                       First revision          Second revision         Third revision          Low-power revision
=========================  ======================  ======================  ======================  ======================
``core_clk`` period        12.5 ns (80 MHz)        12.019 ns (83.2 MHz)    12.019 ns               12.019 ns
``axi_clk`` period         25.0 ns                 24.038 ns               24.038 ns               24.038 ns
Clock uncertainty          as in the clock table   unchanged               unchanged               unchanged
Clock-port skew bound      100 ps                  unchanged               unchanged               unchanged
Port budgets               as in the budget table  same percentages        same percentages        same percentages
Scan shift                 40 ns                   unchanged               unchanged               unchanged
LLR range                  -32 to +31              -32 to +31              -31 to +31              -31 to +31
LLR bit-0 outputs          registered              registered              clip after register     registered
Cells                      as routed               cells on failing paths  the second's with 24    new netlist with 149
                                                   resized, none added     spares connected        clock gates
Pins, outline, power       as routed               equal                   equal                   equal
grid, clock tree, macros                                                                           new clock tree
Masks changed              (base)                  all                     mcon to met4            all
Spare cells                84 modules              the same, untouched     24 used, 1,068 free     84 modules, new places
Setup slack at ss          +0.240 ns               +0.038 ns               +0.034 ns               +0.461 ns
Hold slack at ff           +0.086 ns               +0.086 ns               +0.086 ns               +0.074 ns
Power on the workload      122.4 mW                125.4 mW                125.4 mW                122.2 mW
Static drop                0.38%                   0.39%                   0.39%                   0.38%
Sign-off                   run 033, PASS           run 036, PASS           run 048, PASS           run 062, PASS
=========================  ======================  ======================  ======================  ======================

The shorter period costs 0.47 ns on core paths and 0.93 ns on ``axi_clk``
paths (*Coimbra-RDFE design review*, R11).

The 100 MHz grade (``rdfe_fast``) is the low-power revision laid out anew
for 10.000 ns. To the chip it differs from that revision in the clock
periods, the absolute port budgets above, its hand-off views
(``make views REV=fast``) and the figures below. Function, ports, pin
shapes, outline, power grid, macro field, spare plan and scan chains are
the same.

========================  ======================  ======================
Item                      Low-power revision      100 MHz grade
========================  ======================  ======================
``core_clk`` period       12.019 ns               10.000 ns (100 MHz)
``axi_clk`` period        24.038 ns               20.000 ns
Sample rate, symbol       20 Msps, 8 cycles       20 Msps, 8 cycles of 10
Cells                     43,944 synthesized      53,489 synthesized
Setup slack at ss         +0.461 ns (run 062)     +0.196 ns (run 081)
Hold slack at ff          +0.074 ns               +0.059 ns
Power on the workload     122.2 mW                143.3 mW
Static drop               0.38%                   0.45%
Sign-off                  run 062, PASS           run 081, PASS
========================  ======================  ======================

Compact derivative
------------------

The compact derivative (``rdfe_compact``) has the low-power revision's
netlist, function, ports, test interface and clocks, so its port budgets
in ns are that revision's (*Port budgets*). To the chip it differs in
outline, pin places, feed points, hand-off views (``make views
REV=compact``) and the figures below.

========================  ======================  ======================
Item                      Low-power revision      Compact derivative
========================  ======================  ======================
Die                       2937.56 x 1468.80 um    2535.06 x 1267.52 um
Die area                  4,314,688 um²           3,213,239 um²
Core                      2917.32 x 1447.04 um    2514.82 x 1245.76 um
Setup slack at ss         +0.461 ns (run 062)     +0.417 ns (run 086)
Hold slack at ff          +0.074 ns               +0.086 ns
Mean core arrival         2.677 ns                2.962 ns
Power on the workload     122.2 mW                122.4 mW
Static drop               0.38%                   0.34%
Sign-off                  run 062, PASS           run 086, PASS
========================  ======================  ======================

Budgets count from the mean arrival of the clock at the block's registers
(*Port budgets*), and the compact's tree arrives 0.29 ns later than the
low-power revision's, so the chip must time it with its own views.

Pins
~~~~

Every signal pin keeps the base's edge, layer, shape (0.14 x 0.485 um on
met2 at the south and north edges, 0.8 x 0.3 um on met3 at the west and
east edges) and order along its edge. Each lies at the same fraction of its
edge as in the base, on the nearest routing track, and at least two tracks
from its neighbour.

======  =====  ========================  ==========
Edge    Pins   Centres from, to (um)     Least step
======  =====  ========================  ==========
South   117    x 17.71 to 2517.35        0.92 um
North   134    x 17.71 to 2516.43        0.92 um
West    65     y 480.42 to 567.46        1.36 um
East    65     y 480.42 to 567.46        1.36 um
======  =====  ========================  ==========

The frozen check of sign-off holds the port list and the order of the pins
along each edge against the base's final DEF. The exact places are in the
hand-off LEF and DEF.

Power
~~~~~

The grid is the base's design on the new outline: met5 straps of 1.6 um at
a pitch of 27.6 um across the die, 45 of each net. The chip must feed both
ends of every met5 strap, 1 um inside the west and east edges, which gives
90 feed points a net (``signoff/rdfe_compact_power.toml``, written by the
floorplan stage). The sign-off drop analysis assumes these feeds, with each
SRAM at 6 mW and the workload's power in the logic.

Each revision's own static drop and the share of the 3% limit that it
leaves to the chip's grid up to the feed points:

=========================  ===========  =========  ===============
Revision                   Run          Drop       Left to the chip
=========================  ===========  =========  ===============
First, 80 MHz              033          0.38%      2.62%
Second, 83.2 MHz           036          0.39%      2.61%
Third, 83.2 MHz            048          0.39%      2.61%
Low-power                  062          0.38%      2.62%
100 MHz grade              081          0.45%      2.55%
Compact derivative         086          0.34%      2.66%
=========================  ===========  =========  ===============

The compact's straps are shorter and its band's logic lies under fewer of
them, and the first effect is the larger: its drop is the lowest of the
six, so the band keeps the full met5 pitch. In absolute terms the chip may
drop 2.66% of 1.80 V, 47.9 mV, up to the compact's feed points.
