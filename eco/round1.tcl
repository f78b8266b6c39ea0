# ROUND 1: SIZING
# On the base of release 1.1 the starting point misses 12.019 ns by 0.24 ns
# on 29 endpoints: fifteen weight multiplies of the weight estimator, twelve
# LMS product and weight updates, one lock metric and one interpolator input
# (run record 032). Release 1.0's base missed by 0.17 ns on sixteen of the
# same kinds (run record 011). Wire is under 0.05 ns on each of them, and the
# cells are mostly of the smallest drives, so the cells on those paths are
# sized up and nothing is added. The spare cells are dont_touch in the
# database and stay as they are.
source [file join [file dirname [info script]] common.tcl]
read_stage $::env(ECO_IN) slow
freeze_tree_and_registers
set before [placement_state]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SIZING
# Logic keeps its form: no pin swaps, no rebuilt cones, no copies, and no
# change to the clock tree. The margin covers the step from the round's
# estimate of the rerouted nets to their extraction.
set_opt_config -keep_logic 1
remove_fillers
global_route -start_incremental
repair_timing -setup -sequence size -skip_last_gasp -setup_margin 0.03 -verbose

# ROUTING
route_changes $before
global_route -end_incremental
finish_round $::env(ECO_OUT)
