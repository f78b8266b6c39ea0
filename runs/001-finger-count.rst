Run 001 and 002: first synthesis and the finger count
=====================================================

The first full-size synthesis of the complete RTL (commit ``eaa1385``) at the
slow corner, 12.5 ns, with kept registers and the eight SRAMs, gave 48,354
cells at the planned eight fingers. The plan expected about 38,000.

We then synthesized the same RTL at seven and six fingers.

=======  ======  =========  ===============  ===========================
Fingers  Cells   Registers  Area (um2)       Estimated slack at 12.5 ns
=======  ======  =========  ===============  ===========================
8        48,354  5,694      1,966,899        +0.15 ns
7        48,238  5,445      1,956,097        +0.16 ns
6        46,501  5,195      1,940,409        +0.16 ns
=======  ======  =========  ===============  ===========================

Areas include the 1,525,700 um2 of the SRAMs. The finger count moves the
size less than the plan expected, because each lane has one shared
multiplier set whatever the count. Per finger only the state (delay,
weight, held points and metric, about 125 registers) scales. The four
complex multipliers a lane (weighting of the on-time point and of the
early-minus-late difference, and the LMS product) and the DFE's tap bank
with its history ports take most of the area.

Six fingers is the legal count nearest the planned cells and ships as the
default. It is still 22% above 38,000. We did not pad or cut the function
to reach the plan, so the figure stands as measured. The sign-off limit's
ceiling of 76,000 cells is far away.

Not run: a synthesis at nine or ten fingers.
