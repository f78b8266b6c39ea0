Run 007: gate-level bench after the reset-edge fix
==================================================

With the bench of commit ``70f1f72``, the sign-off command ran its function
group again on the netlists of run 006 (synthesized and final):

::

  PASS  bench        16 of 16 items passed, 36 s
  PASS  coverage     3 of 3 items passed, 48 s
  PASS  mutants      2 of 2 items passed, 122 s
  PASS  gatesim      24 of 24 items passed, 129 s

Every bench run passes on both netlists from three random starts and from
all ones. One mutant survives, ``position_load[0]`` stuck at 1 in the
sample reader. It only adds loads of the read position at edges where no
slot takes its first read address, and every read of that register uses
the value loaded at the slot's own edge, so no output can change. The lost
reset of ``parity_delay``, which survived earlier, was not drawn this time.
