Proof of the symmetric clipping
===============================

The third revision changes one behaviour of the block. Each 6-bit LLR field
of ``llr_data`` that the frozen design sends as ``6'b100000`` (-32) is sent
as ``6'b100001`` (-31) instead (specification, *Demapper*). The LLR
registers of the demapper load the same values as before, -32 included, and
the clip is logic between the registers and the port that can change only
bit 0 of a field.

We prove that the netlist of the patched block behaves exactly as the frozen
RTL followed by a map on ``llr_data``. The map turns every field equal to
``6'b100000`` into ``6'b100001`` and passes every other field unchanged. It
covers all 24 bits, so the fields that QPSK holds at zero must stay zero.
``rdfe_llr_map.sv`` holds the map.

The two designs
---------------

The golden is the frozen RTL with one change at the top.
``rdfe_reference.patch`` applies to a copy of ``rtl/rdfe.sv`` in
``build/meco/proof/golden`` and sends the frozen demapper's ``llr_data``
through ``rdfe_llr_map`` to the port. Every other file is read from ``rtl/``
as it is. The demapper and all registers keep their frozen text and names,
so each register of the netlist has a partner of the same name.

The candidate is the netlist that the block's synthesis script makes from
the patched sources, with ``FINGERS`` = 6. Its synthesis stages go with it
as hints for the equivalence check.

Before the jobs, ``make meco-proof`` checks that the patched copy differs
from ``rtl/`` in ``rdfe_demapper.sv`` and in one line of ``rdfe.sv``, the
renamed port of the demapper.

Jobs and their claims
---------------------

Both jobs compare the whole block, with ``clk`` and ``axi_aclk`` as clocks
and every other input free, ``scan_en`` and ``test_mode`` included.

``block``, registers paired by name
    Every register of the netlist is paired with the register of the same
    name in the golden. For any values of the paired registers, the same in
    both designs, and any inputs, the two designs give the same 140 outputs
    (all 24 bits of ``llr_data`` among them), the same values on the 456
    pins of the SRAM macros, and the same data, clock and clear at every
    register. The claim therefore holds from every state: after either
    reset, after both, and with no reset at all.

``reset``, from both resets
    The same netlist and golden with the registers not paired. Both designs
    start with ``rst_n`` and ``axi_aresetn`` held low together, and
    registers that no reset sets start from any value. From there, for any
    input sequence, the outputs and the SRAM pins agree at every edge. This
    claim does not rest on names, but covers only the states that the block
    reaches after that reset.

The paired claim is the stronger one. Only it sees a register that holds
another value than the frozen one while every port agrees, as the third
wrong clipping below shows.

What is not covered
-------------------

* Both jobs list both clocks, so glitches on clocks and resets and the clock
  crossings are not checked. The macros are compared at their pins.
* ``frame_stage[11:10]`` of the sample writer is read by no unit at
  ``FINGERS`` = 6. Synthesis removes it, so it has no partner and is not
  compared.
* Only ``FINGERS`` = 6 is proved. The scan chains and the layout are
  outside this proof (``make meco-eq`` compares the patched layout's
  netlist with the patched RTL).

Wrong clippings
---------------

``make meco-proof-test`` applies each patch below to a copy of the patched
RTL, synthesizes the copy as above and runs one job on it against the same
golden.

==================================  ===================================  =======  ==================================
Patch                               Change                               Job      Required outcome
==================================  ===================================  =======  ==================================
``meco_field_unclipped.patch``      the field of bits 11:6 is sent       reset    a difference, first on
                                    without the clip                              ``llr_data[6]``, with its waves
``meco_clip_in_high_bits.patch``    in QPSK bit 12 also takes the clip   reset    a difference, first on
                                    term of field 0                               ``llr_data[12]``, with its waves
``meco_clip_twice.patch``           the LLR register loads               block    the next state differs at bits
                                    ``6'b100001`` for -32, as in                  0, 6, 12 and 18 of
                                    release 1.2, and the output clip              ``u_demapper.llr_data`` and
                                    stays                                         nowhere else
==================================  ===================================  =======  ==================================

The first two are run from both resets because there the equivalence check
finds a run from the reset that shows the difference at the port. The
paired job found the same differences but no such run, and ended without a
verdict after about 70 s.

The third patch leaves every output as in the correct design, so no run can
show it at a port. The equivalence check then ends the paired job without a
verdict of difference, although it has found the four next states that
differ. The test reads the reason and the failing points from the job's
report and requires exactly the data pins of those four registers. An
exhausted budget or a crash gives another reason and fails the test. From
both resets the same patch gave no answer (1554 s of an 1800 s budget),
since the registers no longer match.

The job rule itself fails when a job ends otherwise than required: the
reset job on the netlist of the first patch, with a pass required, stopped
the run (exit status 1 after 77.5 s).

Run time
--------

The paired job spends almost all of its time on six bits of
``u_weight_estimator.g_lane[1].zo_q_high``, a product sum that synthesis
rebuilds. The check settles them through the synthesis stages only after its
plain search has used its share of the time budget, so the job's time
follows its budget. With 300 s it ended without an answer, with 600 s it
passed after 546 s, and with the 1800 s in use it passes after about
21 minutes.

An earlier form clipped the LLR before the registers, so they held the
mapped value and paired with nothing in the frozen RTL. Whole-block jobs
from both resets then found no relation between the registers in up to 32
minutes, and the proof was split in three. With the clip after the
registers, one paired job covers the block.

Results
-------

================================================  ========  ====================================
Run                                               Time      Outcome
================================================  ========  ====================================
``block``                                         1282 s    equivalent, register by register
``reset``                                         43 s      equivalent from both resets
``make meco-proof``                               1338 s    pass, with the reference and the
                                                            block synthesis
``meco_field_unclipped``, reset                   77 s      difference, first on ``llr_data[6]``
``meco_clip_in_high_bits``, reset                 92 s      difference, first on
                                                            ``llr_data[12]``
``meco_clip_twice``, block                        90 s      next state differs at bits 0, 6, 12
                                                            and 18 of the LLR register
``make meco-proof-test``                          307 s     pass, all three patches rejected
================================================  ========  ====================================
