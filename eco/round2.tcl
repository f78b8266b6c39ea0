# ROUND 2: SIZING ON THE EXTRACTED ROUND 1
# Sizing meets its margin on its own estimate of the nets it reroutes, and
# those come out a few fF heavier once extracted. On release 1.0's base,
# round 1 ended 0.02 ns short on a side branch of the lane 1 LMS product
# that it had left alone; on release 1.1's it ends 0.028 ns over, short of
# the 0.05 ns margin that 1.0's round 1 saw lost between estimate and
# extraction. This round sizes again from round 1's extraction with that
# margin.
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
