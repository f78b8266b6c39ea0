# LIBRARIES
# The flow's set-up reads the slow library and the SRAM's typical view, and
# gives read_constraints and write_stage. Every stage of the ECO lives in
# ECO_DIR under the name STAGE.odb, with STAGE_max.spef and STAGE_min.spef.
source [file join [file dirname [info script]] .. flow common.tcl]
set eco_dir $::env(ECO_DIR)
set eco_sdc $::env(ECO_SDC)
set fast_lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set slow_lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Signals stay on met1 to met4, as in the flow
proc set_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
}

# ONE CORNER A SESSION
# The slow corner takes the maximum-RC extraction and the fast one the
# minimum. With one corner loaded, port budgets and clock arrivals are those
# of that corner alone, as sign-off computes them.
proc read_stage {stage corner} {
  if {$corner eq "fast"} {
    read_liberty $::fast_lib
    set rc min
  } else {
    set rc max
  }
  read_db $::eco_dir/$stage.odb
  set_layers
  define_scene $corner -liberty [list [expr {$corner eq "fast" ? $::fast_lib : $::slow_lib}] $::env(SRAM_LIB)]
  read_spef $::eco_dir/${stage}_$rc.spef
  set ::clock_tree_built 1
  read_constraints $::eco_sdc
  set_propagated_clock [all_clocks]
}

# FROZEN PARTS
# The clock tree (its buffers, gates and nets), the macros and the
# registers are left as they are. Registers keep their cells so that the
# tree's sinks and their pin loads stay those of the base.
proc freeze_tree_and_registers {} {
  set frozen_insts 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    set sta_inst [get_cells $name]
    if {[get_property $sta_inst is_sequential] || [get_property $sta_inst is_clock_gate]
        || [string match clkbuf_* $name] || [string match clkload* $name]} {
      set_dont_touch $sta_inst
      incr frozen_insts
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  puts "frozen instances: $frozen_insts"
}

# PLACEMENT STATE
# Returns name, master and location of every instance, to find what a round
# changed.
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# LEGALIZE AND ROUTE THE CHANGES
# Only the instances that the round added or resized may move: every other
# one is locked for the legalizer and placed again after it. The wires of
# every net on a changed or moved instance are removed, so that incremental
# global routing and the detailed router rebuild them, and nothing else.
proc route_changes {before} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "instances added or resized: [llength $changed]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getSigType] eq "CLOCK"} {
      error "a clock net would be rerouted: [$net getName]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted: [dict size $touched]"
  return [dict size $touched]
}

# FINISH A ROUND
# Antennas are checked on the new wires and repaired once if needed, the
# rows are filled again and the stage is written with its netlist.
proc finish_round {stage} {
  detailed_route -output_drc $::eco_dir/${stage}_drc.rpt -verbose 0
  set antennas [check_antennas]
  if {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $::eco_dir/${stage}_drc.rpt -verbose 0
    set antennas [check_antennas -report_file $::eco_dir/${stage}_antenna.rpt]
  }
  set violations [drt::detailed_route_num_drvs]
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  check_placement -verbose
  write_db $::eco_dir/$stage.odb
  write_def $::eco_dir/$stage.def
  write_verilog $::eco_dir/$stage.v
  set figures [open $::eco_dir/${stage}_route.txt w]
  puts $figures "router_violations $violations"
  puts $figures "antenna_violations $antennas"
  close $figures
  if {$violations > 0 || $antennas > 0} {
    error "round $stage left $violations routing and $antennas antenna violations"
  }
}
