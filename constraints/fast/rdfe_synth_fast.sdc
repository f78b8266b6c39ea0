# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] .. fast rdfe_func_fast.sdc]

# RESET PORTS
# In functional mode each reset pin reaches the first stage of its
# synchronizer, and axi_aresetn also the clears of the two AXI response
# valids; every other clear comes from a synchronizer's register. The
# crossing bound on the pins would keep every enable behind a clear from its
# clock gate, so synthesis times the pins as ordinary inputs at their 50%
# budget instead, which is the tighter constraint.
unset_path_exceptions -from [get_ports {rst_n axi_aresetn}]

# CLOCK-GATE BUDGET
# The tree is balanced at the registers, so each gate's clock pin arrives
# early by the gate's own delay, at most 0.63 ns at the slow corner. The
# budget check after synthesis holds every inferred enable to it.
set_clock_gating_check -setup 0.63
