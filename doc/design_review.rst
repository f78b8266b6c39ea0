Coimbra-RDFE design review
==========================

The plan was worked through with concrete cases before any RTL was written,
and again later from the requirements alone. Each row gives the case that
failed, how serious it was, the fix that the specification now carries, and
the bench run or layout run that shows the fix. Bench runs are named by their
``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One lane at eight fingers registers ``d(n)`` at about edge 16, the
       edge at which symbol ``n+2``'s first read address is due, so a delay
       update lands a symbol late or a whole sample off when ``mu`` wraps.
     - serious
     - Two lanes for every legal ``FINGERS``, each with its own update unit.
       ``d(n)`` is registered at ``F + 13`` and the delay of slot ``s`` is
       written at ``F + 7 + s`` of the next frame.
     - ``qpsk_drift``, ``qam16_drift`` (a delay crosses a whole sample,
       compared with the model); the schedule tables of the specification.
   * - R2
     - The pass for ``e(n)`` reaches a finger after symbol ``n+1``'s points
       have replaced symbol ``n``'s, so the error is paired with the wrong
       data.
     - minor
     - Each finger holds ``yO``, ``zO`` and ``q`` of its last symbol until
       the pass has read them.
     - ``workload`` (weights and delays bit-exact with the model).
   * - R3
     - Taps 1 and 2 updated early in the pass put ``e(n)`` into symbol
       ``n+1``'s first-tap product.
     - minor
     - The pass writes taps 1 and 2 last, at ``F + 14``.
     - ``workload`` and ``qam16_drift`` (``u`` and LLRs bit-exact).
   * - R4
     - A one-cycle core event falls between two ``axi_clk`` edges and is
       lost, and a one-cycle AXI command is seen on two core edges.
     - minor
     - Sticky core events and AXI commands cross by four-phase handshakes of
       levels.
     - ``early_burst`` (overrun counted and cleared once), ``loads`` (each
       load taken once).
   * - R5
     - An asynchronous ``axi_aresetn`` clears the register file at a random
       time against ``clk`` while the core samples a start delay.
     - serious
     - Each reset is synchronized in its own domain, asserted and released
       on that domain's edges, with both clocks running. The AXI slave's
       ``s_axi_bvalid`` and ``s_axi_rvalid`` alone are also cleared by
       ``axi_aresetn`` at once, as the AXI protocol asks of a slave in
       reset, and released by the synchronized reset; the register file,
       the requests to the core and the rest of the slave keep the
       synchronized reset alone.
     - ``core_reset``, ``axi_reset``, ``reset_edges`` (a one-edge AXI
       reset with a write and a read response waiting); the four-state
       reset simulation.
   * - R6
     - Dropping an early sample makes every later frame open on an even
       sample, so all fingers sit half a symbol off for good.
     - serious
     - Every sample is written and indexed. An early odd sample defers its
       frame, and only a second waiting request drops a symbol and counts an
       overrun.
     - ``early_burst`` (alignment after an early sample and a burst,
       ``OVERRUN_COUNT``).
   * - R7
     - After a core reset a finger with a long delay reads samples from
       before the reset, or the macros' unwritten contents, and trains on
       them.
     - serious
     - The samples-written count ``W`` gates readiness, so a finger combines
       and updates only once its whole window is written since the reset.
     - ``core_reset`` (a finger at about 400 samples joins late); the
       four-state reset simulation.
   * - R8
     - Ready that follows the reset pin takes a write while the register
       file is still held in reset.
     - minor
     - Ready and valid outputs are registers cleared by the synchronized
       reset. The first handshake edge is E3 (interface, Reset timing).
     - ``reset_edges`` (AW, W and AR on each of the first three edges after
       each reset).
   * - R9
     - The macro's ``addr1[3:1]`` and ``addr1[7:4]`` lie on the side and write
       edges, so a read address from the central band runs round the macro
       and cannot meet the pins' 0.04 ns slew limit.
     - minor
     - Each macro's read address is registered in the channel on its port-1
       side, and the pins are listed with the SDC's own limit.
     - The placed-design check of channels and keep-outs; the sign-off
       electrical check on the routed layout.
   * - R10
     - One update unit cannot serve ten fingers in an eight-cycle frame.
     - minor
     - One update unit a lane (with R1).
     - The schedule table; the first synthesis count.
   * - R11
     - The late change costs 0.47 ns on core paths but 0.93 ns on
       ``axi_clk`` paths, not one figure for both.
     - minor
     - Both margins are stated. AXI logic has a 25 ns period and large slack.
     - The ECO revision's sign-off run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset with every finger at about 400 samples, no finger
       combines for 200 symbols, but the DFE slices zero into a constant
       decision, learns it, and the lock detector reports lock with no
       signal.
     - serious
     - A symbol with no ready finger enters the history as zero, sends no
       LLRs and updates no metric. Taps adapt only after ``DFE_HOLDOFF``
       combined symbols. Start weights are loaded with the start delays.
     - ``core_reset``.
   * - S2
     - The two clock ports enter on opposite edges through separate chip
       branches. A port skew of 150 ps breaks hold on paths between the
       clocks while block timing stays clean.
     - serious
     - The integration notes bound the skew between ``clk`` and
       ``axi_aclk`` at the ports, and the SDC adds that bound to the
       uncertainty of every path between the clocks, both ways.
     - Sign-off timing in ``func`` at the fast corner.
   * - S3
     - A core reset clears finger state while the start-delay registers keep
       their values, and a load written during the core reset is lost
       because its command ends before the core sees it.
     - serious
     - Load requests stay pending in the AXI domain until the core takes
       them, and every finger reloads from its registers after a core reset.
     - ``loads`` (a load written during a core reset), ``core_reset``.
   * - S4
     - A delay update in flight writes the old delay plus a correction over
       a start delay loaded one edge earlier.
     - serious
     - A load replaces the finger's update in its slot and marks the held
       points unusable, so the next update comes from the first symbol read
       at the new delay.
     - ``loads`` (a load that lands in mid-pass).
   * - S5
     - With a gap between frames, an update pass started at ``d(n)`` gives
       symbol ``n+1`` the delay from ``e(n)``.
     - serious
     - The pass of symbol ``n`` runs at fixed edges of frame ``n+1``, and the
       decision history is indexed by symbol number.
     - ``gaps`` (frames 12 and 16 cycles apart, irregular spacing).

Third revision
--------------

The third revision makes one functional change in metal alone on the
second revision's masks. Its plan was reviewed before the work, and the
layout added one finding (N1). Release 1.2 was then reviewed with its runs
(F8 to F10), and so was the plan of release 1.3, which moved the clip after
the LLR registers (P1 to P4). Runs are those of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The demapper sends ``6'b100000`` (-32) but never +32, so a bit-1
       decision can carry one step more confidence than any bit-0
       decision, and a decoder that takes magnitudes as given weighs the
       two bit values unequally.
     - minor
     - The third revision clips ``x >> 7`` to -31..+31 (specification,
       *Demapper*); the first and second are unchanged.
     - The third revision's ``qpsk_drift`` and ``qam16_drift`` (directed
       fields below -32, at -32, at -31, above +31); ``make meco-proof``;
       sign-off equivalence in run 048.
   * - M1
     - The detailed router on a routed database rewires neighbouring nets
       and clock trunks, and antenna repair adds diodes, so a stock ECO
       route breaks the clock-wiring check and the frozen base layers.
     - serious
     - The held-net stage: every unchanged net is special in a scratch
       session, the changed nets are routed alone and spliced into the
       DEF, and antennas are checked, never repaired.
     - ``make meco-check-wires`` (52 listed nets changed, no other net and
       none of the 861 clock nets); frozen check in run 048 (0 cells
       added, removed, moved or resized).
   * - M2
     - A shape-by-shape GDS comparison reports li1 changed by via
       enclosures and met1 changed beside the rails, so it fails every
       correct patch.
     - serious
     - Merged-region XOR per layer and datatype; power on met1 to met4 is
       judged by net in the grid comparison.
     - ``make check-masks`` (8 routing masks changed, run 047);
       ``make check-masks-test`` (a moved poly shape fails, an li1 shape
       split in two passes).
   * - M3
     - A proof that leaves the four changed bits out, with equivalence
       against the resynthesized RTL, passes a patch that leaves exactly -32
       at ``100000`` or lets a clip term reach bits 23:12 in QPSK.
     - serious
     - The patched RTL is proved equal to the frozen RTL with every field of
       ``100000`` mapped to ``100001``, all 24 bits compared, in one job
       over the whole block with its registers paired, and again from both
       resets.
     - ``make meco-proof``; ``make meco-proof-test`` (each wrong patch
       gives a counterexample).
   * - M4
     - A revision option in the frozen model or generator changes files
       that the first and second revisions use.
     - minor
     - The model, generator, bench and RTL change only through patches on
       copies in the build folder.
     - Run 043: the first and second revisions rebuilt from a clean
       checkout are byte for byte those of release 1.1.
   * - M5
     - The frozen bench passes its workload on the new RTL, which sends no
       -32 code there, and a thirteenth run breaks the bench's limit of
       twelve.
     - serious
     - Directed checks inside ``qpsk_drift`` and ``qam16_drift``; the
       frozen bench is run once on the patched RTL and its failing runs are
       recorded.
     - The third revision's bench (12 runs); ``make meco-frozen-bench``
       (``gaps`` alone fails, as its 8,949 committed fields at ``100000``
       predict).
   * - N1
     - The LLR registers' data nets are driven by small cells (o21ai_0 to
       a22o_1) sized for a few microns, and the nearest spare module is 40
       to 180 um away, so every tap passes the constraints' 0.5 ns slew.
     - serious
     - Closed in release 1.3: the clip reads the register outputs' copies
       that the flow buffered toward the port buffers, and drives bit 0's
       port buffer (ECO notes, section Metal-only changes).
     - Run 048: electrical passes at every corner in both modes, worst
       tapped net 0.40 ns at ss; ``signoff/pending`` is empty.
   * - F8
     - Every layout of run 041 taps the same 24 register data nets, whose
       drivers allow 30 to 100 um under the limit while every spare module
       lies 40 to 180 um away, so the D-side form fails whatever the map
       does.
     - serious
     - The form changes: the clip acts after the registers. Each tap's
       slew is estimated before any layout, with a model fitted on run
       042, and the map takes the estimate as a hard bound.
     - Run 047 (reach table of 58 copies and 84 modules, one layout);
       ``make meco-reports`` (measured slew of every tapped and new net).
   * - F9
     - The clipping proof is split in three jobs and checks the demapper
       from its reset alone, while the plan asked for the whole block from
       both resets.
     - serious
     - With the registers unchanged, the proof is one job over the whole
       block, register by register, which holds from every state, and a
       second whole-block job starts from both resets
       (``eco/meco/proof/README.rst``).
     - ``make meco-proof`` (paired job 1282 s, reset job 43 s).
   * - F10
     - The patched bench starts its post-reset output assertions one edge
       later than the frozen bench, and in Verilator that skips the first
       edge at which the outputs show each reset.
     - minor
     - A plain comparison at the falling edge before that edge, in both
       simulators: ``llr_valid`` and ``llr_data`` at 0 at core edge 2, the
       AXI ready and valid outputs and ``irq`` at 0 at AXI edge 4. A run
       that makes neither comparison fails.
     - The third revision's bench (12 runs, both simulators); a forced
       ``llr_data`` or ``irq`` at that edge fails ``workload``.
   * - P1
     - If the whole bit-0 net moves to the clip, the next flop's scan input
       moves too, and in shift mode that flop loads the clipped value.
     - serious
     - Only the port buffer's input pin moves; every other load of the
       bit-0 net stays.
     - ``make meco-checks``: scan shift on the patched netlist and the
       chain trace equal to the second revision's flop for flop.
   * - P2
     - The registers are sdfrtp_1, which reach 0.5 ns at about 37 fF at
       ss, so taps from them to distant modules fail again.
     - serious
     - The reach table covers every copy of each output, the registers'
       own nets among them; a tap is laid out only where its estimate
       passes.
     - Run 047 (reach table: the registers' own nets fail from modules 79
       and 80); run 048 (electrical).
   * - P3
     - The wrong-clipping patches edit the D-side clip, so they no longer
       apply and ``make signoff`` stops.
     - minor
     - Three patches written against the restated demapper: one field left
       unclipped, a clip term in bits 23:12 in QPSK, and a clip both before
       and after the register.
     - ``make meco-proof-test`` (each one rejected).
   * - P4
     - The documents say that every output is registered.
     - minor
     - The specification (*Demapper*), the interface (*Ports*, *Samples and
       LLRs*) and the integration notes (*Port budgets*) say that the four
       bit-0 outputs are combinational after their registers in the third
       revision, valid at ``clk`` edges, and timed with its views.
     - Run 048 (setup to every LLR port with the 45% output delay).

Low-power revision
------------------

The plan of the low-power revision (a new full-layer layout at 83.2 MHz
with the clip before the LLR registers, clock gates from synthesis, a clock
tree to a plan and the testbench locked) was reviewed before the work, and
four serious faults were found. Runs are those of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With the clip before the registers, the four bit-0 LLR registers
       load ``100001`` where the frozen ones load ``100000``, so a paired
       proof against the frozen RTL has no partner for them, and release
       1.2's proof of this form found no relation.
     - serious
     - The reference is the frozen RTL with the map on the next state of
       its LLR register, so every register pairs. A proof on the demapper
       alone ties that reference to the frozen demapper with the map after
       its register.
     - ``make lp-proof``: paired block job and the job from both resets,
       exit 0; both demapper jobs, exit 0. ``make lp-proof-test``: three
       wrong clippings rejected, the third revision's output-side form
       among them (``lp/proof/README.rst``).
   * - L2
     - Gating the SRAM chip selects changes ``csb1`` in cycles whose read
       data nothing uses, which the equivalence check, comparing macros
       at their pins, cannot accept, and the sign-off power adds a fixed
       6 mW per SRAM, so the saving would not show.
     - serious
     - No chip-select change. The RTL patch holds the clip alone.
     - ``lp/lp.mk`` checks that the patch changes the demapper alone;
       ``make lp-proof`` covers the whole patch.
   * - L3
     - An sdlclkp_4 takes 0.34 to 0.63 ns from ``CLK`` to ``GCLK`` at ss.
       Hung below the tree's sinks, its registers arrive that much late,
       which costs setup from gated to ungated registers and hold the
       other way, shift links included; balanced at the registers, its
       enable loses the same time.
     - serious
     - The tree is balanced at the registers through the gates. Every
       inferred enable is checked after synthesis against a budget of the
       gate's early clock (0.63 ns), and a bank that misses keeps its
       multiplexer in a second pass. Hold in shift mode is repaired with
       ``scan_en`` free.
     - ``lp/gate_budget.tcl`` (least margin 5.43 ns) and
       ``make lp-gate-budget-test``; ``make lp-gating-report``; sign-off
       slack in both modes at every corner (run record 062).
   * - L4
     - The clock figures of the plan were release 1.0's and came from the
       placed database with estimated wires, where sign-off reads 0.248
       ns of spread for 0.081.
     - serious
     - Both revisions are measured the same way, on the routed layout with
       sign-off's parasitics at ss: mean and latest register arrival,
       gated ones included, SRAM clock pins apart, spread, buffers, levels
       and wire.
     - ``make lp-clock-figures`` on the third revision (run record 053) and
       on the low-power revision (run record 062); sign-off's own mean
       arrival agrees within 0.4 ps.

100 MHz grade
-------------

The plan of the 100 MHz grade (the low-power revision laid out again for a
10.000 ns core clock, with retiming, register copies and one RTL stage in
the weight LMS allowed) was reviewed before the work against the locked
limits, the specification's schedule and the slack by path class of the
earlier revisions. Five serious faults were found and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan took 3% of the new periods as setup uncertainty (0.300
       and 0.600 ns), below the locked floors of 0.375 and 0.75 ns. Its
       SDC fails the constraint check, and a trial on it reads 75 ps too
       good on every core path.
     - serious
     - The grade's constraints keep 0.375 and 0.75 ns, with the 0.1 ns
       port skew on both crossings, in the trial and in sign-off.
     - ``constraints/fast/rdfe_func_fast.sdc``; the trial of run record
       078 (crossings +1.84 and +3.88 ns after the tree); sign-off's
       ``sdc`` and ``constrained`` checks in run 081.
   * - H2
     - The schedule leaves one cycle between the delay write and the next
       read address at every ``FINGERS``, and the tap pass writes taps 1
       and 2 at the edge by which b1 must be final. A stage there makes a
       delay update apply a symbol late, and the LLRs differ the first
       time a delay moves.
     - serious
     - Only the weight LMS may take an RTL stage. The delay update, read
       addresses, tap pass, DFE read window and combiner-to-slicer cycle
       take none.
     - No RTL stage was needed (run record 078), so the grade's sources
       are the low-power revision's. ``make fast-proof`` proves the
       netlist equal to them, SRAM pins and ports included, register by
       register and from both resets; ``make fast-proof-test`` shows a
       read address one edge late rejected at the SRAM's ``addr1`` pins.
   * - H3
     - A stage cut by hand has no register to pair with and no synthesis
       hints, and whole-block jobs of that kind ended undecided here. A
       negative copy that delays a stage with spare edges is truly
       equivalent, so the test could never fail honestly.
     - serious
     - Moves and copies are left to synthesis and proved with its hints
       from both resets; a cut unit is proved alone or not adopted. The
       negative copy delays a register that reaches an SRAM pin and must
       end with exit status 1 and a trace, traced to its first differing
       register.
     - ``make fast-proof-test``: exit 1 after about 30 s, first difference
       at ``u_sram_b1_even.u_macro.addr1`` four edges after the reset,
       behind it the delaying register, which loads
       ``u_sample_reader.rd_addr`` (``tools/first_difference.py``).
   * - H4
     - The plan sold the grade with a 25 Msps front-end. At that rate the
       512 samples of a branch hold 20.48 us, not the 25.6 us that the
       specification fixes, and the macro field is held.
     - serious
     - The front-end stays at 20 Msps, a sample every five cycles, with
       eight cycles a symbol.
     - Integration notes, section Port budgets; the locked bench runs on
       the grade's sources at 8 cycles a symbol (run 081).
   * - H5
     - Synthesis keeps a register behind a clock gate single, so copies
       of the DFE's decision and tap registers, most of which are gated,
       would silently not be made, and copies made in the layout have no
       hints for a paired proof.
     - serious
     - A copied bank leaves the gating and is listed in the gating report
       with that reason; copies come from synthesis and are proved
       through its hints.
     - The trial found no wire-bound class (run record 078), so no copy
       was made. ``make fast-gating-report`` on the grade's final netlist
       passes with the low-power revision's reasons alone, and the
       sign-off register check pairs every register (run 081).

Compact derivative
------------------

The plan of the compact derivative (the low-power revision's netlist in a
2:1 die a quarter smaller) was reviewed against the locked limits, the
sky130 closing notes and the base's global-route figures before the work.
Four serious faults were found and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At 65% the rows outside the halos shrink to about 1.32 mm², the
       band's own units would fill some two thirds of the band, and the
       central gap keeps only a fraction of the base's width, so the
       datapath cannot be placed at a density that routes.
     - serious
     - The locked goal is a ceiling at the 62% die. Both 62% and 65% are
       tried at placement and global route, and the build takes the
       smaller one that routes with no overflow and with timing in reach.
     - Run record 084: at 65% the band is 53% full before the tree and
       global route ends 90 to 468 tracks over the reserve, with setup
       missed in two of three draws, so the 62% die (3,213,239 um²) is
       built. Its global route ends 7 tracks over the reserve, all on
       edges with free tracks, and detailed routing leaves no violation
       (run 085); the reserve figure misses the target of 0.
   * - C2
     - A configuration that includes the base's limits fails any die
       outside 4,310,000 to 4,315,000 um², since included limits add up.
     - serious
     - ``signoff/rdfe_compact.toml`` includes only the compact's own
       locked limits, which equal the base's but for the periods and the
       die ceiling.
     - ``signoff lock`` passes with the compact's limits, and run 086
       gives ``SIGNOFF PASS`` on them.
   * - C3
     - At 65% the die has no room under a tight ceiling to grow, and the
       fallback built a larger outline that the goal forbids.
     - serious
     - The ceiling is the 62% die, and an outline that closes only above
       it would be released from its routed database with its die goal in
       ``signoff/pending``.
     - The 62% die closes within the ceiling (run 086), so the fallback
       was not needed and ``signoff/pending`` has no compact row.
   * - C4
     - The share of the drop left to the chip's grid was not restated for
       the new outline, whose band lies under fewer met5 straps.
     - serious
     - The compact's own drop is judged at the workload's power with each
       SRAM at 6 mW, met5 over the band goes to half the pitch if the
       drop rises past the low-power revision's 0.38%, and the
       integration notes give each revision's drop and the chip's share.
     - Run 086: 0.34% (6.0 mV), so the full pitch stays. Integration
       notes, section Compact derivative, table of each revision's drop
       and the 2.66% left to the chip.
