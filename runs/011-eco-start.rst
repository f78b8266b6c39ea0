Run 011: second revision, starting point
========================================

The routed first revision (run 010's database, RTL of ``0ade19c``) was
timed with the second revision's constraints, core_clk at 12.019 ns and
axi_clk at 24.038 ns, by the sign-off command's timing group
(``signoff/rdfe_eco.toml -D layout=build/pnr/6_final --only timing``):

::

  FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.16983 ns (at least 0),
        u_weight_estimator.g_lane[0].lms_err_q[2]$_DFF_P_/Q to
        u_weight_estimator.lms_i[0][28]$_DFF_P_/D; 15 of 11785 endpoints miss, by 0.7243 ns in all

Hold is +0.093 ns at ff and +0.485 ns at ss, shift mode setup +7.073 ns, and
slew, capacitance and fanout are clean. The ECO's own timing
(``eco/report.tcl`` on OpenRCX extraction with the same rules) reads -0.171
ns, -0.743 ns and 16 endpoints, the extra one at -0.0004 ns.

Failing paths by class
----------------------

Setup at ss, own timing. A path is classed by its endpoint.

=========================  =========  ===========  ========
Class                      Failing    Worst (ns)   TNS (ns)
=========================  =========  ===========  ========
LMS product and weight     9          -0.171       -0.610
update (weight estimator)
DFE tap update (LMS)       5          -0.029       -0.057
Weight multiply            1          -0.076       -0.076
SRAM read to interpolator  1          -0.0004      -0.0004
DFE feedback sum           0          +0.076
Finger lock metric         0          +0.054
Port paths                 0          +2.361
core_clk to axi_clk        0          +2.304
axi_clk to core_clk        0          +2.656
=========================  =========  ===========  ========

The worst path, ``lms_err_q[2]`` to ``lms_i[0][28]``, is the 17 x 17 bit
complex product of the LMS error with the on-time output:

======================================  ========
Part                                    ns
======================================  ========
Launch clock arrival (late)             2.746
Clock to Q                              0.817
Logic, 25 cells, 7 of them full adders  10.287
Wire                                    0.023
Capture clock arrival (early)           2.422
Uncertainty                             0.375
Common-path credit                      0.080
Setup of the scan flop                  0.445
======================================  ========

Of the data path's 11.13 ns, 0.53 ns is the 5% late derate. The clock
derates add 0.258 ns to the launch and take it from the capture, and the
common-path credit gives 0.080 back, so 0.178 ns of the miss is clock-path
derate. Without derates the launch clock arrives 0.066 ns after the
capture clock. Wire is 0.2% of the path.

Plan
----

Every failing path is logic-bound, with wire at 0.02 to 0.04 ns, and most
cells on them are of the smallest drive (``_1``). The clock tree and the
registers are frozen, so neither skew nor a faster flop is available. We
size the combinational cells on the failing paths first, with logic kept
(no pin swaps, no rebuilt cones, no copies) and no cell added. Buffering
is not needed where the loads are a few fF, and cloning would be the next
step only if sizing ran out on a cell that drives many loads.
