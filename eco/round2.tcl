# ROUND 2: SIZING ON THE EXTRACTED ROUND 1
# Round 1 met its 0.03 ns margin on its own estimate, but the 173 nets it
# rerouted came out a few fF heavier, and a side branch of the lane 1 LMS
# product that it had left alone ends 0.02 ns short. This round sizes again
# from round 1's extraction, with a margin of 0.05 ns, the step that round 1
# saw between estimate and extraction.
source [file join [file dirname [info script]] common.tcl]
read_stage $::env(ECO_IN) slow
freeze_tree_and_registers
set before [placement_state]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SIZING
set_opt_config -keep_logic 1
remove_fillers
global_route -start_incremental
repair_timing -setup -sequence size -skip_last_gasp -setup_margin 0.05 -verbose

# ROUTING
route_changes $before
global_route -end_incremental
finish_round $::env(ECO_OUT)
