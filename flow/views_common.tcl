# LIBRARIES
# One corner a session. With several corners loaded, a written timing model
# takes the slow corner's clock-to-output at the fast one and hides hold
# misses at the top. The SRAM has a typical view only.
proc read_corner_libraries {corner} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(SRAM_LIB)
}

# CONSTRAINTS ON THE ROUTED TREES
# Port budgets count from the mean register arrival, which the sign-off
# helper measures once the trees are marked as built. A constraint that
# matches nothing is a fault.
proc read_routed_constraints {sdc} {
  set ::clock_tree_built 1
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[regexp -nocase {not found|no match|matches nothing|warning|error} $line]} {
      error "constraints of $sdc: $line"
    }
  }
  set_propagated_clock [all_clocks]
}
