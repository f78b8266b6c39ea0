Proof of the symmetric clipping
===============================

The third revision changes one behaviour of the block. The demapper clips
each 6-bit LLR to -31..+31 instead of -32..+31, so ``6'b100000`` is never
sent (specification, *Demapper*). We prove that the patched RTL behaves
exactly as the frozen RTL followed by a map on ``llr_data``: every 6-bit
field equal to ``6'b100000`` becomes ``6'b100001`` and every other field
passes unchanged. The map covers all 24 bits, so the fields that QPSK holds
at zero must stay zero. ``rdfe_llr_map.sv`` holds the map.

How the proof is split
----------------------

The LLR registers of the patched demapper hold the mapped value, so they pair
with no register of the frozen RTL. A job that pairs registers by name stops
at them. We first compared the whole block with the registers free: the
frozen block with the map after it against the netlist of the patched block,
held in a shell with the same instance name so that the other registers pair
by name. The equivalence check found no relation between the registers and
ended without an answer (exit 2) in every form we tried:

=====================================  =========  ==============================
Whole-block job                        Time       Outcome
=====================================  =========  ==============================
from both resets, 1200 s budget        14.2 min   no relation found
from both resets, 3000 s budget        32.3 min   no relation found
one way from the golden's power-up,    11.0 min   no relation found
900 s budget
from both resets, moved registers      14 s       registers are not moved gates
only
=====================================  =========  ==============================

We therefore prove the demapper on its own against the mapped frozen
demapper, from its reset, and the rest of the block register by register
with ``llr_data`` left out of both designs. The checker takes only a netlist
of library cells as the second design, so each job compares a netlist
synthesized from the patched RTL.

=========  ================================  ==============================  ====================================
Job        First design                      Second design                   Compared
=========  ================================  ==============================  ====================================
``clip``   frozen demapper RTL with the map  netlist of the patched          ``llr_data[23:0]`` and ``llr_valid``
           (``rdfe_demapper_reference``)     demapper                        at every edge after 4 edges of
                                                                             ``rst_n`` low, all inputs free,
                                                                             registers free
``unit``   patched demapper RTL              the same netlist                every register pin, paired by name
``rest``   frozen block RTL, ``FINGERS`` =   netlist of the patched block,   116 outputs, the 456 SRAM pins and
           6, without ``llr_data``           ``llr_data`` made a wire        every register that they read,
                                                                             paired by name
=========  ================================  ==============================  ====================================

Before the jobs, ``make meco-proof`` checks that the patched copy differs
from ``rtl/`` in ``rdfe_demapper.sv`` alone.

Why this covers the block
-------------------------

* ``clip`` and ``unit`` together show that the patched demapper RTL sends
  the mapped value of the frozen demapper on every field and the same
  ``llr_valid``, for any input sequence after its reset. ``unit`` pairs every
  register, so it holds from any state.
* The 24 LLR registers drive the ``llr_data`` port directly and nothing
  else, so comparing the port compares them through the map. ``rest`` confirms
  this: a register read by any compared point is compared too, and the LLR
  registers, whose next state differs, would fail it.
* Outside the demapper the two RTLs are the same text, and ``rest`` proves
  the patched netlist equal to the frozen RTL on every other output and
  register. Its registers are compared pin by pin, clears included, so it
  holds from both resets. ``scan_en`` and ``test_mode`` are left free.
* The demapper is reset only by the core reset (``rst_n`` through its
  synchronizer), which ``clip`` holds low for 4 edges before comparing.

What is not covered
-------------------

* The demapper's configuration copy ``qam16`` pairs by name only between the
  patched RTL and its netlist. Against the frozen demapper it is compared
  only through ``llr_data``, because ``clip`` leaves registers free.
* ``clip`` starts from a reset. Values held before the first reset are not
  compared.
* ``rest`` lists both clocks, so glitches on clocks and resets and clock
  crossings are not checked. Registers that no port reads
  (``frame_stage[11:10]`` of the sample writer) are not compared.
* Only ``FINGERS`` = 6 is proved. The scan chains of the placed netlist are
  outside this proof.

Wrong clippings
---------------

``make meco-proof-test`` applies each patch below to the patched copy and
runs ``clip`` on it. The job must end with a difference, a trace and a
first failing output on ``llr_data``. A crash or an exhausted budget ends
with another status and fails the test.

=================================  ========================================  ===========================
Patch                              Change                                    First failing output
=================================  ========================================  ===========================
``meco_keeps_minus32.patch``       -32 still sent as ``6'b100000``           ``llr_data[6]``
``meco_clip_in_high_bits.patch``   in QPSK, a clip of Q to -31 sets bit 12   ``llr_data[12]``, QPSK
                                                                             after the reset
=================================  ========================================  ===========================

Each check was also seen to fail on a bad input: the scope check on a copy
with the DFE feedback fault (``rdfe_dfe.sv`` differs), ``unit`` with the
frozen demapper as first design (exit 1), ``rest`` on a patched copy with
the DFE feedback fault (exit 2, registers without partner), and the
``llr_data`` check on a demapper whose ``llr_valid`` ignores
``soft_combined``.

Results
-------

===========================  =========  =======================================
Run                          Time       Outcome
===========================  =========  =======================================
``clip``                     0.3 s      equivalent from the reset, registers
                                        free
``unit``                     0.2 s      equivalent register by register
``rest``                     19.5 s     equivalent register by register
``make meco-proof``          27 s       pass, with the block synthesis (8 s)
``make meco-proof-test``     0.6 s      both patches rejected
===========================  =========  =======================================
