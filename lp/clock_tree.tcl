# Sourced by the clock-tree stage after the port buffers, with the design
# placed and timed. Builds the core tree by plan, from the leaves up.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# A sink is {iterm x y}, in microns
proc sink_of {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set master [[$iterm getInst] getMaster]
  set x [expr {($x + [$master getWidth] / 2.0) / $::dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $::dbu}]
  return [list $iterm $x $y]
}

# Groups of at most $size sinks within $span um, by halving along the
# longer side at the median, so each group is compact and the groups are of
# even size
proc halve {sinks size span} {
  if {[llength $sinks] == 0} {
    return {}
  }
  if {[llength $sinks] == 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $size $span] [halve [lrange $sorted $half end] $size $span]]
}

proc centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# A clock buffer at x y that drives the sinks, fed from nothing yet; returns
# its input pin as a sink of the level above
proc clock_driver {name master sinks x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  set output_pin [expr {[string match *inv* $master] ? "Y" : "X"}]
  [$inst findITerm $output_pin] connect $output
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $output
  }
  lappend ::clock_cells $inst
  return [sink_of [$inst findITerm A]]
}

proc level {name master sinks size span} {
  set drivers {}
  set index 0
  foreach group [halve $sinks $size $span] {
    lappend drivers [clock_driver ${name}_$index $master $group {*}[centre $group]]
    incr index
  }
  puts "clock level $name: [llength $drivers] x $master for [llength $sinks] sinks"
  return $drivers
}

set leaf_size 24
set leaf_span 150

# LEVEL SETTINGS
# Sinks and span for each level from the leaves up; the last one repeats
# with the span doubled until a single buffer drives the level below.
set level_settings {
  {24 150 sky130_fd_sc_hd__clkbuf_8}
  {8 400 sky130_fd_sc_hd__clkinv_16}
  {6 800 sky130_fd_sc_hd__clkinv_16}
  {4 1600 sky130_fd_sc_hd__clkinv_16}
}
proc level_setting {level} {
  set settings $::level_settings
  if {$level < [llength $settings]} {
    return [lindex $settings $level]
  }
  lassign [lindex $settings end] size span master
  set span [expr {$span * 2 ** ($level - [llength $settings] + 1)}]
  return [list $size $span $master]
}

# SINKS OF THE CLOCK PIN
set clock_root [$block findNet clk]
set clock_cells {}
set ungated {}
set gates {}
foreach iterm [$clock_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
    lappend gates $inst
  } else {
    lappend ungated [sink_of $iterm]
  }
}

# GATE COPIES
# A gate whose loads lie wider than one group is copied, one copy for each
# group, each beside its group. Every copy takes the gate's clock, enable
# and test enable, so no gate drives a long branch. Returns the clock pins
# of the gate and its copies.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set copies 0
proc split_gate {gate sinks size span} {
  set gated [[$gate findITerm GCLK] getNet]
  set clock_pins {}
  set index 0
  foreach group [halve $sinks $size $span] {
    if {$index == 0} {
      set cell $gate
      set output $gated
    } else {
      set cell [odb::dbInst_create $::block $::gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $::block "[$gated getName]_copy$index"]
      $output setSigType CLOCK
      [$cell findITerm GCLK] connect $output
      incr ::copies
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    lassign [centre $group] x y
    $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $cell setPlacementStatus PLACED
    lappend clock_pins [sink_of [$cell findITerm CLK]]
    incr index
  }
  return $clock_pins
}

proc gated_sinks {gate} {
  set registers {}
  set inner {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
      lappend inner [$iterm getInst]
    } else {
      lappend registers [sink_of $iterm]
    }
  }
  return [list $registers $inner]
}

# Gates that drive registers alone are leaves, in groups of 16 within
# 120 um, so that a gate is about as fast as a leaf buffer. A gate that also
# drives gates (an RTL gate ahead of inferred ones) is fed two levels higher:
# its inner gates are split as leaves, its own registers get leaf buffers,
# and it drives both in groups of four within 200 um.
set gate_size 16
set gate_span 120
set gates_at [dict create 1 {} 2 {}]
foreach gate $gates {
  lassign [gated_sinks $gate] registers inner
  if {[llength $inner] == 0} {
    dict lappend gates_at 1 {*}[split_gate $gate $registers $gate_size $gate_span]
    continue
  }
  set loads {}
  foreach inner_gate $inner {
    lassign [gated_sinks $inner_gate] inner_registers deeper
    if {[llength $deeper]} {
      error "gate [$inner_gate getName] drives gates, three deep"
    }
    lappend loads {*}[split_gate $inner_gate $inner_registers $gate_size $gate_span]
  }
  set index 0
  foreach group [halve $registers $leaf_size $leaf_span] {
    set leaf [clock_driver clk_behind_[llength $clock_cells]_$index sky130_fd_sc_hd__clkbuf_8 $group {*}[centre $group]]
    [lindex $leaf 0] connect [[$gate findITerm GCLK] getNet]
    lappend loads $leaf
    incr index
  }
  dict lappend gates_at 2 {*}[split_gate $gate $loads 4 200]
}
puts "clock gates: [llength $gates] on clk, copies added: $copies, at the leaves: [llength [dict get $gates_at 1]], a level higher: [llength [dict get $gates_at 2]]"

# LEVELS
# Each level drives the one below and the gates whose branches end there.
set sinks $ungated
set level 0
while {1} {
  lassign [level_setting $level] size span master
  if {$level == 1} {
    set sinks [concat $sinks [dict get $gates_at 1]]
  }
  if {[llength $sinks] == 1 && $level > 2} {
    break
  }
  set drivers {}
  set index 0
  foreach group [halve $sinks $size $span] {
    lappend drivers [clock_driver clk_l${level}_$index $master $group {*}[centre $group]]
    incr index
  }

  # Gates ahead of gates join here, two levels above the leaves, through
  # inverters of their own that stand for the two inverter levels the
  # other sinks pass, so the polarity stays the same
  if {$level == 3} {
    foreach group [halve [dict get $gates_at 2] 4 200] {
      lappend drivers [clock_driver clk_l${level}_$index sky130_fd_sc_hd__clkinv_16 $group {*}[centre $group]]
      incr index
    }
  }
  puts "clock level $level: [llength $drivers] x $master for [llength $sinks] sinks"
  set sinks $drivers
  incr level
}

# ROOT
# Beside the clock pin on the south edge. The levels above the leaves are
# inverters, so the root inverts too where their count is odd.
set inverters 0
for {set upper 1} {$upper < $level} {incr upper} {
  if {[string match *inv* [lindex [level_setting $upper] 2]]} {
    incr inverters
  }
}
set root_master [expr {$inverters % 2 ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root [clock_driver clk_root $root_master $sinks $pin_x 20.0]
[lindex $root 0] connect $clock_root
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
puts "core clock tree: [llength $clock_cells] buffers in [expr {$level + 1}] levels"

# LEAF BALANCE
# Gates are slower than leaf buffers of the same load, so each leaf buffer
# takes the size whose registers' mean arrival at the slow corner comes
# closest to that of the registers behind gates. Each size is tried on every
# leaf at once, once the tree is placed.
proc leaf_arrivals {} {
  set means {}
  foreach inst $::clock_cells {
    if {![string match clk_l0_* [$inst getName]]} {
      continue
    }
    set times {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
      if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late] && $late ne "---"} {
        lappend times $late
      }
    }
    if {[llength $times]} {
      dict set means [$inst getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

proc gated_mean {} {
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {$driver eq "" || ![string match *sdlclkp* [get_property $driver ref_name]]} {
      continue
    }
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late] && $late ne "---"} {
      lappend times $late
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc balance_leaves {} {
  set sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  estimate_parasitics -placement
  set target [gated_mean]
  foreach size $sizes {
    foreach inst $::clock_cells {
      if {[string match clk_l0_* [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst swapMaster [$::db findMaster $size]
        $inst setDoNotTouch 1
      }
    }
    estimate_parasitics -placement
    dict for {name mean} [leaf_arrivals] {
      dict set trials $name $size $mean
    }
  }
  set counts {}
  foreach inst $::clock_cells {
    set name [$inst getName]
    if {![dict exists $trials $name]} {
      continue
    }
    set best ""
    set best_error ""
    dict for {size mean} [dict get $trials $name] {
      set error [expr {abs($mean - $target)}]
      if {$best_error eq "" || $error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    $inst setDoNotTouch 0
    $inst swapMaster [$::db findMaster $best]
    $inst setDoNotTouch 1
    dict incr counts $best
  }
  estimate_parasitics -placement
  puts [format "leaf balance to %.3f ns behind gates: %s" $target $counts]
}
