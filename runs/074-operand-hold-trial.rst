Runs 074 and 075: operand hold between slots (trial, not adopted)
==================================================================

The power table by unit (run record 065) puts the weight estimator's lanes
first, at 11.4 mW of the 48.6 mW of logic. Their slot selects fall back to
zero when no slot stage is active, and the operand registers behind them
load on every edge, so the multipliers switch between slots for results
that nobody reads. The trial holds those registers instead. Each loads only
when a slot stage of its own select is active:

=================  ===========  ================================================
Enable             Stages       Registers
=================  ===========  ================================================
``w_load``         s+4          ``w_i``, ``w_q``
``zo_load``        s+5          ``zo_*_high``, ``q_*_high``, ``yo_*_delay``,
                                ``metric_sample``, ``metric_hold``
``yo_load``        s+6          ``lane_zo_*``, ``lms_err_*``, ``lms_yo_*``,
                                ``start_pass``
``weight_load``    s+7          ``lms_i``, ``lms_q``, ``start_weight``,
                                ``weight_pass_*``, ``shift_pass``
``y_load``         s+4          finger engine ``lane_y_early``, ``_ontime``,
                                ``_late``
``q_load``         s+5          finger engine ``early_late``
=================  ===========  ================================================

Run 074 takes all six (``lp/hold_trial.patch``), run 075 the weight
estimator's four alone (``lp/hold_trial_weights.patch``). ``make
lp-hold-trial`` applies the patch to a copy of the low-power sources, runs
the locked bench on the copy, lays it out with the revision's flow and
judges power, slack and clocks. ``make lp-hold-proof`` proves the trial's
netlist against the released sources from both resets, with the registers
free.

Results
-------

=============================  ==========  ==========  ==========
Figure                         062         074         075
=============================  ==========  ==========  ==========
Bench (12 runs)                pass        pass        pass
Inferred clock gates, bits     114, 1410   188, 2582   174, 2348
Logic power                    48.60 mW    44.08 mW    47.62 mW
Clock, sequential,             9.08,       9.13,       9.43,
combinational                  11.40,      8.74,       9.25,
                               28.11       26.21       28.94
Setup at ss, func              +0.461 ns   +0.759 ns   +0.495 ns
Hold                           +0.074 ns   +0.078 ns   +0.075 ns
Mean core arrival              2.677 ns    4.035 ns    3.432 ns
Skew                           0.423 ns    0.630 ns    0.490 ns
Proof from both resets         exit 0      exit 1      exit 1
=============================  ==========  ==========  ==========

The proof of 062 is the revision's own (against the frozen RTL with the
LLR map); those of 074 and 075 are against the released low-power sources.

The hold took logic power to 44.08 mW, 0.07 mW above the target, from
registers (-2.66 mW, the lanes' own from 2.43 to 1.10 mW) and from the
multipliers, whose inputs now stay still between slots (-1.90 mW). With
the 74 new gates the mean arrival rose by 1.36 ns and the skew by 0.21 ns. The weight estimator's
part alone (075) saved 1.0 mW: its registers fell by 2.2 mW, but the
interpolator outputs still move between slots, and the combinational
power rose by 0.8 mW.

Both trials fail their proof with a counterexample (exit 1), so neither
keeps the block's function. The checker's verdict lines are in
``tools/README.rst`` (section Equivalence of the operand-hold trials).

In 074 the difference shows at an SRAM read address, which the finger
engine's delay loop sets, and in 075 at a register read over AXI, behind
the lock metrics. The checker names the held registers' gates among the
suspects. We did not trace the counterexamples back to their first
differing register. The locked bench passes both trials, so it misses a
difference that the proof finds, a weakness of the bench that the README
lists.

Not adopted: the change is not equivalent as written, and it costs more
mean arrival and spread than the tree can give back. A next attempt would
hold only operands whose every reader is proved to follow a load (the
proof job of ``make lp-hold-proof`` is the test), and gate fewer of the new
banks so that the tree keeps its depth.

Later reading
-------------

Both traces toggle ``scan_en`` throughout, since the reset job leaves it
free, and the held registers differ where ``scan_en`` opens their gates
between slots. With ``scan_en`` and ``test_mode`` held at 0 the checker
ended twice without a verdict (exit 2), so this record's "misses a
difference" holds only with scan enabled in the functional mode. The two
operand-hold cases aimed at these traces pass on both trials (listed
misses, ``tests/cases/README.rst``, section Operand-hold cases).
