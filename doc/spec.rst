Coimbra-RDFE specification
==========================

Coimbra-RDFE is the rake combiner and decision-feedback equalizer (DFE) of
a quad-diversity troposcatter modem. It sits between the receive front-end
and the FEC decoder. Four diversity branches arrive as 12-bit complex
samples at 20 Msps. Up to ten rake fingers track the strongest paths, a
maximal-ratio combiner adds them, a 16-tap DFE cancels the remaining
intersymbol interference, and a demapper hands four 6-bit LLRs per symbol
to the decoder. The block also carries the modulator's transmit bus
through two register stages.

The block is one flat sky130hd design (``sky130_fd_sc_hd``) with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Ports, registers and the
ordering rules seen from outside are in the interface document
(*Coimbra-RDFE interface*). This document owns every internal number that
verification needs. The reference model (``model/rdfe_model.py``) follows
it bit for bit.

Parameters and sizes
--------------------

============================  =========  =====================================
Item                          Value      Note
============================  =========  =====================================
``FINGERS``                   6          legal 6 to 10, throughput unchanged
Lanes                         2          for every legal ``FINGERS``
Slots per lane                5          finger ``f`` is in lane ``f mod 2``,
                                         slot ``f div 2``
Core clock                    80.0 MHz   83.2 MHz in the second revision
Symbol rate                   10 Msym/s  one symbol per 8 core cycles
Sample rate                   20 Msps    two samples per symbol
Sample memory per branch      512        25.6 us, two macros of 256 words
DFE taps                      16         complex, LMS adapted
============================  =========  =====================================

Finger ``f`` serves branch ``f mod 4``. Within a lane successive slots
alternate between two branches (lane 0 serves branches 0 and 2, lane 1
serves branches 1 and 3). With the shipped six fingers, branches 0 and 1
have two fingers and branches 2 and 3 one, and each lane has three. Six
is the legal count that comes nearest the planned cell count (see the run
record of the first synthesis), and the schedule and the throughput are the
same for every legal count.

Notation
--------

All arithmetic is on two's-complement integers. ``x >> s`` is an
arithmetic shift right, which rounds towards minus infinity.
``sat_N(x)`` limits ``x`` to the range of an ``N``-bit signed number.
A complex value has an I part and a Q part of the same width, and complex
products follow the usual rule ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.
``conj(x)`` negates the Q part. Edges are core clock rising edges, and
"at edge k" means that a register takes its new value at that edge.

Clocks, resets and modes
------------------------

``core_clk`` (port ``clk``) runs every datapath register. ``axi_clk``
(port ``axi_aclk``) runs at half its frequency, rises with every second
core edge at the ports, and runs the AXI4-Lite slave, the register file
and ``irq``. The two clocks have a fixed phase, so every path between them
is an ordinary timed path and there is no synchronizer between them.

Each reset pin passes through a two-stage synchronizer in its own domain
(``rdfe_reset_sync``). If the pin is first sampled high at edge E0 of its
clock, the internal reset ends at E1. If it is first sampled low at edge
A0, the internal reset is asserted just after A1, so registers take their
reset values after A1 and nothing that they took at A1 remains. The synchronized reset drives the
asynchronous clear of the domain's registers, but it only changes on the
domain's clock edges, so no clear ever lands inside the other domain's
setup window. The AXI slave's ``s_axi_bvalid`` and ``s_axi_rvalid`` are
also cleared by ``axi_aresetn`` itself, through an AND with the
synchronized reset, so that they are 0 at A0 already, as the AXI protocol
asks of a slave in reset; both are read in the AXI domain alone (interface
document, Reset timing). Both clocks must run while either reset is asserted. In
``test_mode`` the synchronizers are bypassed and the pins reach the
registers directly.

A core reset alone stops the datapath, clears finger state, taps, history,
metrics, counters and sticky events, and takes no sample. The register file
keeps its contents. When the core reset ends, every finger is reloaded
from its start-delay and start-weight registers in its first update slot
(see `Loads`_), before it can combine.

An AXI reset alone returns the register file to its reset values and drops
any pending load or clear request. The datapath keeps running. It takes
configuration only at frame starts, so it sees the reset values from the
next frame on.

``func`` is the functional mode (``scan_en`` and ``test_mode`` at 0).
``shift`` is scan shift, with ``scan_en`` and ``test_mode`` at 1 and both
clock ports driven at 25 MHz in phase.

Sample storage
--------------

``sample_data[95:0]`` holds branch ``b`` in bits ``24b+23`` down to
``24b``, I in the upper 12 bits and Q in the lower 12 bits, both signed.
A sample is taken at every edge at which ``sample_valid`` is high and the
core is out of reset. Samples are numbered ``k = 0, 1, 2, ...`` from the
end of the last core reset, and the index is kept modulo 512.

Sample ``k`` of branch ``b`` is written to bank ``(b, k mod 2)``, the even
bank for even ``k`` and the odd bank for odd ``k``, at word address
``(k div 2) mod 256``. The word is ``{8'h00, I, Q}`` with all four byte
enables set. Bits 31 to 24 are never read. Every sample is written,
whatever its spacing.

A sample taken at edge t is in the input register after t, in the write
stage after t+1 and is written by the macro at edge t+2.

The samples-written count ``W`` is the number of samples taken since the
end of the last core reset, saturating at 512.

Frames
------

Each odd sample completes a symbol and requests one frame. The request
carries the sample's index ``r`` (odd) and the count ``W`` including that
sample. Frames are numbered ``n = 0, 1, 2, ...`` from the end of the last
core reset.

A frame lasts eight cycles. Its start edge ``F`` is the edge that
registers slot 0's first read address. The request of an odd sample taken
at edge t is presented at edge t+1 and is then waiting. A frame starts at
edge X with the waiting request when the request was presented before X
and the previous frame started at X-8 or earlier, or none has started
since the core reset. So ``F = t + 2`` when the block is idle, and
otherwise the frame starts exactly eight cycles after the previous one.

At most one request waits. A request that is presented while another one
waits and does not start at that same edge is dropped: that symbol is
skipped, the skipped-symbol count ``OVERRUN_COUNT`` increments (saturating
at 65535), and the sticky overrun event is set, both at the edge where the
dropped request is presented. The waiting request keeps
its own ``r`` and ``W``.

With samples every four cycles the frames run back to back. An odd sample
that comes two cycles early starts its frame two cycles late, and nothing
else changes.

Every internal action of symbol ``n`` is timed from its own ``F_n``. Two
frames are always at least eight cycles apart, and the schedule below is
built so that it gives the same result for any spacing.

Configuration (modulation, finger enables, gains, DFE enable, hold-off
and lock levels) is copied from the register file at edge ``F + 1`` of
every frame, from the values that stand just before that edge. A step
that registers at an edge X uses the copy taken last before X. A
configuration write therefore takes effect in the next frame and never
splits a step. Note that with frames back to back the slicer and the
demapper of symbol ``n`` (edges 13 and 14) already use the copy of frame
``n+1``, and so do the later slots of the update pass. With other spacings
two steps of one symbol can use different copies. The rule is exact, and
the model follows it.

Fingers
-------

Delay
~~~~~

Each finger has a 24-bit unsigned delay accumulator ``DA`` in samples with
15 fractional bits. The delay used for reads is ``D = DA >> 11`` in
sixteenths of a sample (9 integer and 4 fractional bits). ``DA`` is always
kept within ``[4 * 2^15, 501 * 2^15 - 1]``, so the delay lies between 4 and
500 15/16 samples. A start delay outside that range is clamped to it when
it is loaded, and a loop update that would leave it is clamped too. After
a core reset ``DA`` holds ``4 * 2^15`` until the reload.

Position and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~

For symbol ``n`` with frame sample index ``r``, the on-time point of a
finger lies at ``p16 = 16 r - D`` sixteenths of a sample. Let
``m = (p16 >> 4) mod 512`` and ``mu = p16 mod 16``. The finger reads the
four samples ``x[m-1]``, ``x[m]``, ``x[m+1]`` and ``x[m+2]`` of its branch
(indices modulo 512), two from each bank, and forms three points with
16 times the sample scale:

* early ``yE = 16 x[m-1] + (x[m] - x[m-1]) mu``
* on-time ``yO = 16 x[m] + (x[m+1] - x[m]) mu``
* late ``yL = 16 x[m+1] + (x[m+2] - x[m+1]) mu``

each for I and Q. The results are exact 16-bit signed values.

Read window
~~~~~~~~~~~

A finger is *ready* in symbol ``n`` when it is enabled and ``W >= (D >> 4) + 3`` with the frame's ``W``. Only then
is its whole read window written since the last core reset. Readiness of
slot ``s`` is registered at ``F + s + 2``, so it uses the copy of frame
``n``. A finger that
is not ready contributes zero to the combiner, and its points of that
symbol are never used by an update. A symbol is *combined* when at least
one finger is ready in it.

With delays in the legal range, the newest sample read is at least two
samples older than the frame's own odd sample, and the oldest is at least
ten samples newer than the oldest one still stored when samples arrive no
faster than one every two cycles. A read and a write of the same bank at
the same address in one cycle therefore cannot happen.

Weights
~~~~~~~

Each finger has a complex weight accumulator ``WA`` of 24 bits per part,
with the weight ``w = WA >> 8`` (16 bits, 14 fractional bits, so the range
is -2 to 2). The weighted points are

* ``zO = sat_18((w yO) >> 14)``
* ``q = sat_18((w (yE - yL)) >> 14)``

where ``yE - yL`` is taken at 17 bits before the product.

Lane schedule
-------------

The table gives the edge, counted from ``F_n``, at which each step of slot
``s`` (0 to 4) registers its result. A lane handles one slot a cycle in
every step, and a slot with no finger (for example slot 4 with eight
fingers) does nothing.

==========  ===========  ====================================================
Edge        Unit         Step for slot ``s``
==========  ===========  ====================================================
s           reader       first read address (samples ``m-1`` and ``m``)
s+1         reader       second read address (``m+1`` and ``m+2``); first
                         read by the macros
s+2         reader       first data in the capture registers beside the
                         macros; second read by the macros
s+3         reader       first data gathered into the lane; second data
                         captured
s+4         reader       second data gathered
s+5         finger       ``yE``, ``yO``, ``yL`` registered
s+6         finger       weight multiply, first stage
s+7         finger       ``zO`` and ``q`` registered; update of the finger
                         from symbol ``n-1`` (delay, held points)
s+8         weight       lane sum accumulates ``zO``; LMS product of the
                         update from symbol ``n-1``
s+9         weight       weight update from symbol ``n-1``
==========  ===========  ====================================================

Both read addresses of slot ``s`` come from the same ``D``, read before
edge ``s``. The first read takes ``m-1`` and ``m`` and the second
``m+1`` and ``m+2``. Each is one even and one odd sample, so each read uses
both banks of the branch once. Slots ``s`` and ``s+1`` use different
branches, so every macro serves at most one read a cycle.

The weight of slot ``s`` is read for the multiply before edge ``s+5``.

The symbol side then runs at fixed edges:

==========  ===========  ====================================================
Edge        Unit         Step
==========  ===========  ====================================================
1 to 10     DFE          feedback of taps 2 to 16 summed from history,
                         then ``b_1 d(n-1)``, since tap 1 and ``d(n-1)``
                         are final by ``F + 6``
12          combiner     last slot accumulated in both lanes
13          DFE          ``u(n)`` and ``d(n)`` registered (one cycle after
                         the lane sums)
14          DFE          ``e(n)`` registered; LLRs registered and
                         ``llr_valid`` pulsed
15          lock         combined error metric updated
==========  ===========  ====================================================

The delay-lock loop is the tightest loop. ``d(n)`` is registered at
``F_n + 13`` and ``e(n)`` at ``F_n + 14``. With frames back to back,
``F_{n+1} = F_n + 8``, so ``e(n)`` is ready at ``F_{n+1} + 6``. The update
of slot ``s`` from symbol ``n`` writes ``DA`` at ``F_{n+1} + 7 + s``, and the
next read of that slot, for symbol ``n+2``, is at ``F_{n+2} + s`` or later,
which is at least ``F_{n+1} + 8 + s``. At ten fingers and at eight the
margin is one cycle for the delay and three for the weight, whatever the
spacing of the frames.

Update pass
-----------

The update pass of symbol ``n`` runs in frame ``n+1``, at fixed edges of
that frame, and not when ``e(n)`` is registered. So symbol ``n+1`` always
uses weights, delays and taps that include updates up to ``e(n-1)``, and
updates from ``e(n)`` apply from symbol ``n+2``, whatever the gap between
frames. If frame ``n+1`` is delayed, ``e(n)`` waits.

Each finger holds ``yO``, ``zO`` and ``q`` of its last symbol until the pass
has used them. At edge ``F_{n+1} + 7 + s`` the held values are replaced by
those of symbol ``n+1`` for the same slot, and the pass has read the
symbol-``n`` values in the cycle before.

The error ``e(n)`` is *usable* when symbol ``n`` was combined. A finger is
updated from symbol ``n`` when ``e(n)`` is usable, the finger was ready in
symbol ``n`` and no load was applied to it since its symbol-``n`` reads.

Delay-lock loop
~~~~~~~~~~~~~~~

The decision-directed early-late error is
``et = qI dI + qQ dQ`` (21 bits), with ``q`` of symbol ``n`` and
``d = d(n)``. At ``F_{n+1} + 7 + s``,
``DA <- clamp(DA + (et >> DSHIFT))``. A later path makes the late point
stronger, gives a negative ``et`` and shortens the delay.

Weight LMS
~~~~~~~~~~

With ``P = e(n) conj(yO)`` at full width (33 bits per part), registered at
``F_{n+1} + 8 + s`` from operands registered at ``F_{n+1} + 7 + s``, the
weight is written at ``F_{n+1} + 9 + s`` as
``WA <- sat_24(WA + (P >> WSHIFT))`` for each part, with ``WSHIFT`` from the
copy that stands before ``F_{n+1} + 8 + s``.

Loads
~~~~~

A load replaces the update of a finger in its slot: at ``F + 7 + s``
``DA`` takes the clamped start delay ``DELAY << 11``, the held points are
marked unusable, and at ``F + 9 + s`` ``WA`` takes the start weight
``WEIGHT << 8``. The finger's lock metric is cleared at ``F + 7 + s``, with
``DA``.
The start values are read from the register file at ``F + 7 + s``.

A load is due when the AXI side has a load request pending for the
finger that the core has not yet taken (see the interface document), and
for every finger in the first frame after a core reset. Symbol ``n+1``,
read at the old delay before the load, is never used for an update. The
first update after the load comes from the first symbol read at the new
delay, and applies two symbols later.

Combiner
--------

Each lane sums ``zO`` of its ready fingers, slot 0 at ``F + 8`` loading the
sum and slots 1 to 4 adding to it (21 bits). The combiner output is
``z(n) = sum0 + sum1`` (22 bits).

Decision-feedback equalizer
---------------------------

Decisions are complex small integers. Each part of ``d`` is one of
``-3, -1, +1, +3``, or 0 for a symbol that was not combined. One unit of
``d`` is 1024 in the scale of ``z`` and ``u``.

The tap ``k`` (1 to 16) has a complex accumulator ``BA`` of 24 bits per
part, and the tap is ``b_k = BA >> 8`` (16 bits, in units of ``z``). The
decision history keeps ``d(n-1)`` to ``d(n-16)``, indexed by symbol number,
so that its contents do not depend on frame spacing.

Soft point and slicer
~~~~~~~~~~~~~~~~~~~~~

With the DFE enabled,

``u(n) = sat_16(z(n) - G(n) - b_1 d(n-1))``


where ``G(n)`` is the sum of ``b_k d(n-k)`` for ``k = 2 .. 16``, formed two
taps a cycle during frame ``n`` from the taps as they stand after the pass
of symbol ``n-2``. ``G(n)`` and ``z(n) - G(n) - b_1 d(n-1)`` are kept at 24 bits before
the saturation. This width is exact: sixteen taps of at most 2^15 times
decisions of at most 3 in each part bound the feedback of one part by
16 x 6 x 2^15 = 3,145,728, which needs 23 bits and a sign, and ``z(n)``
adds less than 2^21. With the DFE disabled the feedback is zero and
``u(n) = sat_16(z(n))``. ``DFE_EN`` is read with ``u(n)`` at ``F + 13``, so that
copy decides the whole feedback of the symbol.

The slicer decides each part of ``u`` separately:

* QPSK: ``+1`` if the part is 0 or more, else ``-1``.
* 16QAM: ``+3`` if 2048 or more, ``+1`` if 0 or more, ``-1`` if -2048 or
  more, else ``-3``.

The error is ``e(n) = sat_16(1024 d(n) - u(n))`` for each part. For a symbol
that is not combined, ``d(n) = 0``, ``e(n)`` is not usable, no LLRs are
sent and the finger metrics are not updated, and the lock detector averages
``s = 65535`` into ``M`` (see `Lock detector`_).

Tap LMS
~~~~~~~

The pass of symbol ``n`` in frame ``n+1`` updates the taps in pairs, at one
pair a cycle: taps 15 and 16 at ``F_{n+1} + 7``, then 13 and 14, and so on
down to taps 1 and 2 at ``F_{n+1} + 14``. Taps 1 and 2 go last, so that
``b_1`` in ``u(n+1)`` (read before ``F_{n+1} + 13``) includes updates up to
``e(n-1)`` only. For each tap,
``BA <- sat_24(BA - ((e(n) conj(d(n-k)) * 256) >> BSHIFT))``.

Taps are updated only when ``e(n)`` is usable, the DFE is enabled, at
least one finger is locked and the hold-off has passed: the count of
combined symbols since the last core reset up to and including symbol ``n``
(counted at ``F + 14``, saturating at 65535) must be at least
``DFE_HOLDOFF``. This condition is decided once for the whole pass, from the
values that stand just before ``F_{n+1} + 7``, while ``BSHIFT`` follows the
copy rule for each pair. While a
symbol is not combined, its decision enters the history as zero, so the
DFE cannot train on its own decisions before any finger combines.

Demapper
--------

The demapper sends four 6-bit LLRs at ``F + 14`` with a one-cycle
``llr_valid`` pulse, for every combined symbol. A positive LLR favours
bit 0. ``L(x)`` is ``x >> 7`` clipped to the revision's range, so one
decision unit is 8 LLR steps.

==========================  ==============  ===============================
Revision                    LLR range       Code ``6'b100000``
==========================  ==============  ===============================
First (80 MHz)              -32 to +31      sent for ``x >> 7`` <= -32
Second (83.2 MHz)           -32 to +31      sent for ``x >> 7`` <= -32
Third (83.2 MHz, metal)     -31 to +31      never sent
Low-power (83.2 MHz)        -31 to +31      never sent
==========================  ==============  ===============================

The third revision clips symmetrically. With -32 allowed, a bit-1 decision
can carry one step more confidence than any bit-0 decision, and a soft
decoder that takes LLR magnitudes as given weighs the two bit values
unequally. Every other behaviour of the four revisions is the same.

In the third revision the LLR registers load exactly what they load in the
first two, -32 included, and the clip acts on their outputs. For each field
``f`` with register bits ``Q5..Q0``, bits 5:1 of the output are the register
bits and bit 0 is

::

  Q0 | (Q5 & ~Q1 & ~Q2 & ~Q3 & ~Q4)

so ``6'b100000`` leaves the block as ``6'b100001`` and every other code is
unchanged. A field of zeros, as in bits 23:12 in QPSK, stays zero. The four
bit-0 outputs (``llr_data[0]``, ``[6]``, ``[12]`` and ``[18]``) are
therefore combinational after their registers, while the other 20 bits and
``llr_valid`` come straight from registers. Because the clip reads six
register bits, a bit-0 output can change more than once within a cycle
after a ``clk`` edge, and it is valid at the next ``clk`` edge, as the port
budgets assume for every output.

The low-power revision clips before the registers instead: the saturation
gives ``6'b100001`` for every ``x >> 7`` at or below -31, so the registers
load the clipped code and every LLR output comes straight from a register,
as in the first two revisions. At every ``clk`` edge its outputs equal the
third revision's, because the register has one load enable and its reset
value, zero, is left unchanged by the clip.

===========  ================  ===================================
Bits         QPSK              16QAM
===========  ================  ===================================
``[5:0]``    ``L(uI)``         ``L(uI)``
``[11:6]``   ``L(uQ)``         ``L(2048 - |uI|)``
``[17:12]``  0                 ``L(uQ)``
``[23:18]``  0                 ``L(2048 - |uQ|)``
===========  ================  ===================================

``llr_data`` holds its value between pulses.

Lock detector
-------------

The combined metric ``M`` (16 bits, unsigned, 65535 after a core reset)
averages the decision error at ``F + 15`` of every symbol:
``M <- M + ((s - M) >> 4)``, where ``s = min(|eI| + |eQ|, 65535)`` for a
combined symbol and ``s = 65535`` for one that was not combined.

Each finger has a metric ``A`` (21 bits, signed, 0 after a core reset). It
is written at ``F_{n+1} + 7 + s`` whenever the finger is updated from
symbol ``n``: ``A <- A + ((zOI dI + zOQ dQ - A) >> 4)`` with the held ``zO``
and ``d(n)``. A load clears it at that edge. A finger is locked while
``A >= FINGER_LEVEL`` (``A`` signed, the level zero-extended) and it is
enabled, both from the latest configuration copy.

The block is locked while ``M < LOCK_LEVEL`` and at least one finger is
locked. The lock state follows these registers and the configuration copy
without a register of its own, so it changes at the edge where one of them
changes. The sticky lock-change event is set at the edge after every change
of the lock state. A core reset clears the lock state without setting the
event. A lock that rests on the DFE's own decisions with no signal is
avoided because the taps adapt only while a finger is locked (see
`Tap LMS`_). Note that each finger reads samples ``D`` samples old, so its
metric starts to decay only once its own path has faded.

Pass-through
------------

``tx_out`` is ``tx_in`` delayed by exactly two core edges. The two stages
have no reset and keep running through a core reset.

Throughput
----------

One symbol per frame, one frame per eight cycles. The workload run of the
testbench feeds a sample every four cycles and prints the mean spacing of
``llr_valid`` pulses from the seventeenth to the last as
``FIGURE cycles_per_symbol``, which must be 8.0.

Integration
-----------

The two clock ports must rise together within 100 ps at the block's
boundary, in both directions. The SDC adds this bound to the setup and hold
uncertainty of every path between ``core_clk`` and ``axi_clk``, so the block
closes for any skew inside it. Hold paths between the clocks cannot be
repaired by slowing the clock, so the bound is a chip-level requirement.
