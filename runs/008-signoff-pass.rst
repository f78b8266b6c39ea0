Run 008: first revision signed off
==================================

The sign-off command ran whole on the layout of run 006 (RTL of commit
``0ade19c``, flow of ``f127d73``) with the bench of commit ``70f1f72``,
from the tree of commit ``c59e486``:

::

  PASS  gatesim      24 of 24 items passed
  PASS  rtl          ... 485 of 17739 compare points rest on 20000 random cycles
  PASS  drc          0 markers
  PASS  lvs          black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8
  PASS  record       16 of 16 items passed
  SIGNOFF PASS rdfe: 31 passed; not applicable: frozen, levels, faults

Its figures equal those of run 006 (setup +0.311 ns at ss, hold +0.093 ns at
ff, 123.0 mW, 0.38% drop). Notes that the run printed and that stand as
limits of what was checked:

* SRAM timing rests on the typical-only view with a 10% derate, so every
  path through an SRAM is an estimate.
* The SRAMs are black boxes for DRC and LVS, and metal density was not
  checked.
* The RTL comparison proves every point but 485 feedback-sum bits of the
  DFE, which rest on random simulation.
