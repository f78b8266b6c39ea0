Run 041: first metal-only layouts of the third revision
=======================================================

The third revision clips each LLR to -31..+31 with spare cells and metal
alone, on the second revision's final DEF of release 1.1. Four layouts were
made with the held-net stage (``eco/metal.tcl``) before the one that was
signed off (run record 042). Each was judged by the sign-off command's
layout and timing groups (``--only``, each with its own ``--out``) and by
the mask check. All four passed frozen, routing, antenna, placement, grid,
structure, crossings and slack. None rewired a net beyond the changed ones
or any of the 861 clock nets.

=====  ======================================  ===========  =================  ======
Step   Map and routing                         Masks        Slew over 0.5 ns   Worst
                                               changed      at ss (pins)       (ns)
=====  ======================================  ===========  =================  ======
a      distance alone, met1 to met4            8            38 (and 1 load)    1.868
b      weighted by driver strength, met1-met4  8            52                 0.994
c      as b, no higher than met2               8            52                 0.994
d      one gate form, load from an inv_2       4            44                 0.978
       copy on met1 and met2, met1-met2
=====  ======================================  ===========  =================  ======

Cause
-----

The register data nets of the LLR fields are driven by the small cells that
the flow sized for a net of a few microns: o21ai_0, o21ai_1, o221ai_1,
a31oi_1 and o2bb2ai_1 for field 1 and bits 12 and 16, a221o_1 and a22o_1
for the rest. The nearest spare module (67) lies 40 to 90 um from those
drivers and the next three 60 to 210 um. In step a the distance-only map
put field 1's taps 100 to 146 um away, and the o21ai_0 on bit 9 reached
1.87 ns. Weighting each tap by the driver's load limit (step b) moved field
1 to module 67 and halved the worst slew, but the 0.5 ns limit of the
constraints allows an o21ai_0 some 30 um and an a22o_1 some 100 um, so the
taps pass it wherever the gates land. Steps c and d changed the masks, not
the slew.

Masks
-----

Step a and b routed the changed nets on met1 to met4 and changed mcon,
met1, via, met2, via2, met3, via3 and met4. Step c held the router to met2
and still changed met3, met4, via2 and via3: every net that the patch
touches is rerouted, and the load enable (``llr_valid``'s data, net27460)
was wired on met3 and met4, so its old wiring there went. Step d reads the
load term from net27461, an inv_2 copy of that enable whose wiring lies on
met1 and met2 like every register data net, through one spare buffer. The
mask check then finds mcon, met1, via and met2 alone.

What was not tried
------------------

A form that reads the soft values of the DFE (``soft_i``, ``soft_q``)
instead of the data nets would need comparators for ``x >> 7 <= -32`` and
for ``|x| >= 6017`` (the distance terms), some 45 gates over eight or more
modules, on nets driven by sdfrtp_1 flops that allow about 100 um. We did
not lay it out.
