Run 048: third revision with the clip after the registers, whole sign-off
=========================================================================

The layout of run record 047 ran one whole sign-off with ``--record`` at
commit ``ee99d62``, which wrote its figures to ``runs/signoff.csv`` under
``rdfe_meco``. A first whole run at ``bdccdf0`` failed only the fault
check: the ``[[fault]]`` that puts the frozen demapper back no longer
elaborated, because the restated demapper's output has another name. The
fault now puts the frozen top back with it, and a ``--only faults`` run
passed before this one.

::

  SIGNOFF PASS rdfe_meco: 32 passed; not applicable: levels, record
  PASS  frozen       7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  equiv        6 of 6 items passed
  PASS  faults       1 of 1 items passed
  slew/func/ss_100C_1v60: 0 pins over; worst u_sram_b1_odd.u_macro/addr0[2] 0.3574 ns (at most 0.5)
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 52

Before and after
----------------

======================================  ==============  ==============  ==============
Figure (sign-off, 12.019 ns)            Second (036)    Third, D-side   Third, output
                                                        (042)           side (048)
======================================  ==============  ==============  ==============
Verdict                                 PASS            OPEN            PASS
Slew over 0.5 ns at ss (pins)           0               44              0
Worst slew of a tapped net at ss        --              0.979 ns        0.401 ns (own
                                                                        extraction)
Setup slack at ss_100C_1v60             +0.0375 ns      +0.0297 ns      +0.0344 ns
Hold slack at ff_n40C_1v95              +0.0857 ns      +0.0857 ns      +0.0858 ns
Worst LLR port, setup at ss             +4.030 ns       +2.35 ns        +2.450 ns
(own timing)                            (``[11]``)      (``[6]``)       (``[6]``)
Power on the workload                   125.4 mW        125.4 mW        125.4 mW
Static drop                             0.39% (7.0 mV)  0.39% (7.0 mV)  0.39% (7.0 mV)
Wire length                             2,682,487 um    2,686,314 um    2,684,389 um
Spares used                             0               25              24
Nets rerouted                           0               54              52
Masks changed                           --              4               8
======================================  ==============  ==============  ==============

The bench with its directed checks and the new reset-edge checks, gate
simulation of both netlists, coverage (99.9% of lines, 99.4% of branches),
mutants (29 of 30, 19 of 20, the same two survivors as before), the RTL
check, equivalence of the patched layout with the resynthesized
third-revision RTL, DRC, LVS and antennas all pass. The figures through the
SRAMs rest on their typical-only view and are estimates.

LLR outputs
-----------

``make meco-reports`` times every LLR port at both corners on the second
revision and on this layout, with the constraints' 45% output delay. The
four bit-0 outputs now pass the clip and the run to their port buffer, and
arrive 1.67 to 1.99 ns later at ss, up to 17% of the period. Bits 1 to 5 of
each field arrive up to 0.32 ns later from the taps' load. Hold at the fast
corner rises on the bit-0 outputs and moves by 57 ps or less elsewhere.

::

  port           setup before  setup after  arrival +  hold before  hold after
  llr_data[0]           4.551        2.757     +1.795        0.313       0.460
  llr_data[1]           4.145        3.982     +0.164        0.438       0.464
  llr_data[2]           4.529        4.364     +0.165        0.315       0.335
  llr_data[3]           4.507        4.441     +0.067        0.328       0.321
  llr_data[4]           4.475        4.403     +0.073        0.333       0.328
  llr_data[5]           4.357        4.260     +0.097        0.368       0.373
  llr_data[6]           4.437        2.450     +1.988        0.360       0.492
  llr_data[7]           4.561        4.512     +0.049        0.320       0.311
  llr_data[8]           4.488        4.165     +0.323        0.346       0.403
  llr_data[9]           4.559        4.489     +0.070        0.308       0.305
  llr_data[10]          4.561        4.502     +0.060        0.311       0.314
  llr_data[11]          4.030        3.880     +0.151        0.458       0.479
  llr_data[12]          4.201        2.534     +1.667        0.422       0.534
  llr_data[13]          4.550        4.490     +0.061        0.321       0.316
  llr_data[14]          4.354        4.270     +0.085        0.380       0.380
  llr_data[15]          4.383        4.303     +0.081        0.364       0.360
  llr_data[16]          4.157        4.133     +0.024        0.432       0.418
  llr_data[17]          4.457        4.350     +0.107        0.351       0.352
  llr_data[18]          4.544        2.703     +1.842        0.325       0.439
  llr_data[19]          4.541        4.519     +0.023        0.326       0.311
  llr_data[20]          4.536        4.542     -0.006        0.326       0.308
  llr_data[21]          4.301        4.252     +0.049        0.396       0.390
  llr_data[22]          4.550        4.530     +0.020        0.313       0.301
  llr_data[23]          4.095        4.073     +0.022        0.452       0.440
  llr_valid             4.467        4.466     +0.002        0.336       0.317
  worst setup after: llr_data[6] 2.450 ns; largest arrival change 1.988 ns

Electrical
----------

The sign-off electrical check passes at every corner in both modes, with
no constraint changed, and its worst slew is an SRAM address pin. The own
extraction of ``make meco-reports`` reads the tapped and new nets at ss at
0.401 ns or less (``net25366``, a buf_2 copy of bit 11, which the map
estimated at 0.40 ns). ``signoff/pending`` is empty, so row N1 of the
review table closes with this run.

Own checks and proof
--------------------

``make meco-checks`` passes: scan shift and its test, the chain trace equal
to the second revision's flop for flop, the four-state reset, floorplan and
scan, the grid below met5, the wiring comparison (52 listed nets, 0 of 861
clock nets), the spare-cell check with ``--used`` (24 used, every one
driving a load) and its test, the mask check (8 routing layers) and its
test, and the equivalence of the patched netlist with the third revision's
RTL. ``make meco-proof`` and ``make meco-proof-test`` pass
(``eco/meco/proof/README.rst`` gives each job's claim and time).
