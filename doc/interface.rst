Coimbra-RDFE interface
======================

This document gives what is seen at the ports and in the registers of
``rdfe``. The internal schedule and the arithmetic are in the
specification (*Coimbra-RDFE specification*).

Ports
-----

============================  ====  =====  =========  ==================================
Port                          Dir   Width  Clock      Function
============================  ====  =====  =========  ==================================
``clk``                       in    1      (source)   core clock
``rst_n``                     in    1      async      core reset, active low
``axi_aclk``                  in    1      (source)   AXI4-Lite clock, half of ``clk``
``axi_aresetn``               in    1      async      AXI reset, active low
``sample_data``               in    96     core_clk   four branches, 12-bit I and Q
``sample_valid``              in    1      core_clk   sample strobe
``llr_data``                  out   24     core_clk   four 6-bit LLRs
``llr_valid``                 out   1      core_clk   one-cycle pulse per symbol
``tx_in``                     in    65     core_clk   transmit bus in
``tx_out``                    out   65     core_clk   ``tx_in`` two edges later
``s_axi_awaddr``              in    12     axi_clk    write address
``s_axi_awvalid``             in    1      axi_clk
``s_axi_awready``             out   1      axi_clk
``s_axi_wdata``               in    32     axi_clk    write data
``s_axi_wstrb``               in    4      axi_clk    byte enables
``s_axi_wvalid``              in    1      axi_clk
``s_axi_wready``              out   1      axi_clk
``s_axi_bresp``               out   2      axi_clk    OKAY or SLVERR
``s_axi_bvalid``              out   1      axi_clk
``s_axi_bready``              in    1      axi_clk
``s_axi_araddr``              in    12     axi_clk    read address
``s_axi_arvalid``             in    1      axi_clk
``s_axi_arready``             out   1      axi_clk
``s_axi_rdata``               out   32     axi_clk    read data
``s_axi_rresp``               out   2      axi_clk    OKAY or SLVERR
``s_axi_rvalid``              out   1      axi_clk
``s_axi_rready``              in    1      axi_clk
``irq``                       out   1      axi_clk    interrupt, level, active high
``scan_en``                   in    1      both       scan shift enable
``test_mode``                 in    1      both       reset bypass in test
``scan_in``                   in    8      both       scan chain inputs
``scan_out``                  out   8      both       scan chain outputs
============================  ====  =====  =========  ==================================

Every output is driven from a register, except that in the third revision
bit 0 of each LLR field passes the clip after its register (*Samples and
LLRs*). In the low-power revision every output is registered again. ``scan_out`` reads 0 in the RTL and
is connected once the chains are stitched. In ``func`` mode ``scan_en`` and
``test_mode`` must be 0.

Samples and LLRs
----------------

A sample is taken at every ``clk`` edge where ``sample_valid`` is 1 and the
core is out of reset. There is no back-pressure. The sender must not send
faster than one sample every two cycles on average over any 16 cycles,
and sends one every four cycles in normal operation. Faster bursts are
written but can skip symbols (see the specification, *Frames*).

``llr_valid`` is high for one cycle per combined symbol, and ``llr_data``
holds its value until the next pulse. There is no ready. For an odd sample
taken at edge t when the block is idle, ``llr_valid`` is registered high at
edge t+16, so it is seen at edge t+17.

Each LLR field is a two's-complement 6-bit number. The FEC decoder sees
-32 to +31 from the first and second revisions, where -32 stands for every
``x >> 7`` at or below -32, and -31 to +31 from the third and low-power
revisions, which never send ``6'b100000`` (specification, *Demapper*). A decoder that must work with
all three can treat -32 as -31, since that is what the third revision sends
for the same soft value. In QPSK, bits 23:12 are 0 in every revision.

Every LLR output comes straight from a register in the first and second
revisions. In the third, bit 0 of each field (``llr_data[0]``, ``[6]``,
``[12]`` and ``[18]``) is combinational after the field's register, since
the clip is made there in metal. Those four bits can change more than once
in a cycle after a ``clk`` edge and are valid at the next edge. The chip
must time them with the third revision's views, which carry the clip's
delay. Its figures are in the integration notes, section *Port budgets*.
The low-power revision loads the clipped code into the registers, so all
24 bits and ``llr_valid`` come straight from registers there.

Reset timing
------------

=====================  ===============================================================
Event                  Edge
=====================  ===============================================================
``rst_n`` sampled      C0, the first ``clk`` edge that samples the pin high
high
Core reset ends        C1
First sample taken     C2, if ``sample_valid`` is high there
``axi_aresetn`` low    ``s_axi_bvalid`` and ``s_axi_rvalid`` fall at once, so both are
                       0 at A0, the first ``axi_aclk`` edge that samples the pin low
AXI reset asserted     just after A1, and the ready outputs and ``irq`` are 0 from then on
``axi_aresetn``        E0, the first ``axi_aclk`` edge that samples the pin high
sampled high
AXI reset ends         E1, and with it the clear of the two valids
Ready outputs rise     E2 (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``)
First handshake        E3 is the first edge at which an AW, W or AR transfer is taken
=====================  ===============================================================

A slave drives BVALID and RVALID low during reset (AMBA AXI protocol
specification, Reset). The pin therefore clears the two valid registers
itself, through an AND with the synchronized reset, and they stay 0 while
the pin is low and until the AXI reset ends. A response that waited at the
fall is dropped, and no edge from A0 on samples a valid at 1 for a transfer
taken before the reset. Every other register of the slave, the register
file and the requests to the core follow the synchronized reset alone, so
the ready outputs and ``irq`` are 0 from the second ``axi_aclk`` edge after
``axi_aresetn`` falls and no transfer is accepted while the reset is in
force. Between the fall and that edge a ready may rise, since no waiting
response holds it back any more; a valid offered then is never taken, and
the master holds its valids low during reset.

If the pin is low at one edge only (A0) and high again at A1, the valids'
clear ends when the pin rises and the AXI reset is asserted just after A1
as usual. A write or read taken at A0 can then raise its valid just after
A1, and the AXI reset clears it again within that cycle, so no edge samples
it at 1.

A read registered at edge X shows ``STATUS`` bit 1 set
when the core reset is in force just before X. While only the core reset is in force the
slave runs, and the register file takes writes. Load requests written then
stay pending until the core takes them after its reset.

AXI4-Lite slave
---------------

The slave has one write and one read in flight at a time. Its ready
outputs are registers.

* Write. ``s_axi_awready`` and ``s_axi_wready`` are 1 when the slave is
  idle. AW and W are taken independently, each at the edge where its
  valid and ready are both 1, and that ready then falls. At the edge after
  the later of the two handshakes, the register is written and
  ``s_axi_bvalid`` rises. After the B handshake both readies rise again at the next edge.
* Read. ``s_axi_arready`` is 1 when idle. At the edge after the AR
  handshake ``s_axi_rdata`` and ``s_axi_rresp`` are registered and
  ``s_axi_rvalid`` rises. After the R handshake ``s_axi_arready`` rises at
  the next edge.
* Byte strobes apply to every writable register. Reserved bits read 0.
* An address outside the map returns SLVERR, and reads return 0. A write
  to a read-only register is ignored and answered OKAY.

Registers
---------

Addresses are byte offsets. All registers are 32 bits, and the two low
address bits are ignored. Finger registers exist for ``f = 0`` to
``FINGERS-1``, and addresses of absent fingers return SLVERR.

================  ==================  ====  ===========  ============================================
Offset            Name                Type  Reset        Fields
================  ==================  ====  ===========  ============================================
0x000             ``ID``              RO    0x52444645   block identifier
0x004             ``CTRL``            RW    0x00000000   [0] ``QAM16`` (0 QPSK, 1 16QAM);
                                                         [1] ``DFE_EN``
0x008             ``FINGER_EN``       RW    0x00000000   [9:0] finger enables, one bit a finger
0x00C             ``GAIN``            RW    0x000A040C   [4:0] ``WSHIFT``; [11:8] ``DSHIFT``;
                                                         [20:16] ``BSHIFT``
0x010             ``DFE_HOLDOFF``     RW    0x00000100   [15:0] combined symbols before tap
                                                         adaptation
0x014             ``LOCK_LEVEL``      RW    0x01000300   [15:0] ``LOCK_LEVEL``;
                                                         [31:16] ``FINGER_LEVEL``
0x018             ``LOAD``            RW    0x00000000   [9:0] write 1 to request a load of the
                                                         finger; reads the pending requests
0x01C             ``STATUS``          RO    0x00000000   [0] locked; [1] a core reset is in
                                                         force
0x020             ``IRQ_STATUS``      W1C   0x00000000   [0] lock change; [1] overrun
0x024             ``IRQ_ENABLE``      RW    0x00000000   [0] lock change; [1] overrun
0x028             ``FINGER_LOCK``     RO    0x00000000   [9:0] finger locked
0x02C             ``OVERRUN_COUNT``   RO    0x00000000   [15:0] skipped symbols since core reset
0x100 + 8f        ``DELAY[f]``        RW    0x00000040   [12:0] start delay in 1/16 sample
0x104 + 8f        ``WEIGHT[f]``       RW    0x00000800   [15:0] start weight I; [31:16] Q
0x200 + 4f        ``TRACK[f]``        RO    0x00000040   [12:0] current delay ``D`` of the finger
================  ==================  ====  ===========  ============================================

Bits of ``FINGER_EN``, ``LOAD`` and ``FINGER_LOCK`` above ``FINGERS-1``
read 0 and ignore writes. ``STATUS``, ``IRQ_STATUS``, ``FINGER_LOCK``,
``OVERRUN_COUNT`` and ``TRACK`` read core registers directly. Their reset
values are those of a core reset.

``irq`` is a register, set when ``IRQ_STATUS & IRQ_ENABLE`` is not zero at
an ``axi_aclk`` edge and cleared when it is zero.

Loads and clears across the clocks
----------------------------------

Commands from the AXI side and events from the core cross by a four-phase
handshake of levels, so that none is lost or taken twice.

* Load. Writing 1 to ``LOAD[f]`` sets the request, unless the load is
  still pending (request or acknowledge high), in which case the write
  has no effect. ``LOAD`` reads 1 for a finger while its request or its
  acknowledge is high. The core takes a pending
  request in the finger's next update slot (see the specification,
  *Loads*), and raises its acknowledge. The slave clears the request at
  the first ``axi_aclk`` edge at which the acknowledge is high, and the core
  drops its acknowledge at the first ``clk`` edge at which the request is
  low. ``DELAY[f]`` and
  ``WEIGHT[f]`` are read by the core at the slot edge. They must not be
  written while the finger's load is pending, and a write then gives
  whichever value stands at that edge. Writing 0 to a ``LOAD`` bit has no
  effect, so a request cannot be withdrawn. A load is taken whether or not
  the finger is enabled, and ``TRACK`` then shows the clamped start delay.
  A 1 in a byte whose strobe is 0 requests nothing, for loads and clears
  alike.
* Event clear. Writing 1 to an ``IRQ_STATUS`` bit raises a clear request
  for that event, unless the clear is still pending (request or
  acknowledge high), in which case the write has no effect. The core clears the sticky event once per request, at
  the first ``clk`` edge that samples the request high, unless the event
  happens again at that edge. It then acknowledges, and the request and
  acknowledge fall as for a load. A read whose data are registered two or
  more ``clk`` edges after the write's BVALID edge shows the cleared bit.

A core reset clears the core's acknowledges and sticky events, so a
request that is pending then is taken after the reset. An AXI reset
clears the requests, and the core then drops its acknowledges.

Requests that meet on one address or resource
---------------------------------------------

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
AXI read and write of one register whose    The read returns the value from before the write.
read data and write commit fall on one
edge
AR and AW presented together                Both are taken. The order between them is free,
                                            and the read returns the old or the new value
                                            following the edges above.
Start-delay load meets the finger's         The load replaces the update in that slot. The
update                                      next update of the finger comes from the first
                                            symbol read at the new delay.
Configuration write in mid-frame            Takes effect with the copy at the next frame
                                            start (F+1). A step of an earlier symbol that
                                            registers after that copy uses the new value
                                            (specification, Frames).
Sample write beside a read of the same      Never the same address within the legal delay
bank                                        range. Reads and writes use separate macro ports.
Event at the edge that clears it            The event wins and the bit stays set.
Second ``LOAD`` write while pending         Ignored.
Core reset alone                            The register file keeps its contents. ``STATUS``
                                            bit 1 reads 1. ``IRQ_STATUS``, ``FINGER_LOCK``,
                                            ``OVERRUN_COUNT`` and ``TRACK`` read their reset
                                            values. Pending loads stay pending. The fingers
                                            reload from ``DELAY`` and ``WEIGHT`` after it.
AXI reset alone                             Registers return to reset values and pending
                                            requests drop. ``STATUS``, ``IRQ_STATUS``,
                                            ``FINGER_LOCK``, ``OVERRUN_COUNT`` and
                                            ``TRACK`` keep their core values, so
                                            ``IRQ_STATUS`` can show an event while ``irq``
                                            is 0. The datapath takes the reset
                                            configuration at the next frame start, so with
                                            ``FINGER_EN`` at 0 no symbol is combined and
                                            ``llr_valid`` stops until the host writes the
                                            configuration again.
==========================================  ===================================================
