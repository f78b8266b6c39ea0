# Eight chains stitched by location after the first placement. Chain 7 holds
# the axi_clk flops and chains 0 to 6 share the core_clk flops evenly, so no
# chain crosses clocks.
set block [ord::get_db_block]
set chain_count 8
set band 40.0

proc flop_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of a band's height, read west to east and east to west in turn.
proc serpentine {insts} {
  set dbu [[ord::get_db_block] getDefUnits]
  set keyed {}
  foreach inst $insts {
    lassign [flop_xy $inst] x y
    set row [expr {int($y / ($::band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc odb_insts {cells} {
  set block [ord::get_db_block]
  set result {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {![[$inst getMaster] isBlock]} {
      lappend result $inst
    }
  }
  return $result
}

proc scan_flop {inst} {
  return [regexp {__s(e?)df} [[$inst getMaster] getName]]
}

# No chain may end on a synchronizer's first stage: its output is the one
# whose capture can go metastable, so it is moved one place up the chain.
proc guard_end {chain} {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [regexp {u_reset_sync_[^./]*[./].*stage1} [$last getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  return $chain
}

proc net_of {iterm stem} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $stem]
    $iterm connect $net
  }
  return $net
}

# DOMAINS
set axi_flops [odb_insts [all_registers -clock axi_clk -edge_triggered -cells]]
set core_flops [odb_insts [all_registers -clock core_clk -edge_triggered -cells]]
foreach inst [concat $axi_flops $core_flops] {
  if {![scan_flop $inst]} {
    error "register [$inst getName] has no scan pins"
  }
}
set registered [llength [concat $axi_flops $core_flops]]
set all_scan 0
foreach inst [$block getInsts] {
  incr all_scan [scan_flop $inst]
}
if {$all_scan != $registered} {
  error "$all_scan scan flops but $registered clocked by core_clk or axi_clk"
}

# CHAINS
# Core flops are cut into seven slices of equal count from west to east, and
# each slice is read as a serpentine.
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [flop_xy $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set core_chains [expr {$chain_count - 1}]
set total [llength $by_x]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  set slice {}
  foreach item [lrange $by_x $first $last] {
    lappend slice [lindex $item 1]
  }
  set chain($i) [guard_end [serpentine $slice]]
}
set chain(7) [guard_end [serpentine $axi_flops]]

# WIRING
set scan_en_sinks {}
for {set i 0} {$i < $chain_count} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port $i missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$i"]
    $scan_in connect $net
  }
  foreach inst $chain($i) {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    lappend scan_en_sinks [$inst findITerm SCE]
    set net [net_of [$inst findITerm Q] "scan_q_[llength $scan_en_sinks]"]
  }

  # The RTL ties the scan outputs low, and the tie goes once it drives nothing.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $i: [llength $chain($i)] flops, [[lindex $chain($i) 0] getName] to [[lindex $chain($i) end] getName]"
}

# SCAN ENABLE TREE
# Sinks are taken in chain order, so each buffer drives a compact group; the
# levels repeat until the port drives a handful of buffers.
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set loads $scan_en_sinks
set level 0
while {[llength $loads] > 8} {
  set next {}
  set group_size [expr {$level == 0 ? 24 : 12}]
  for {set k 0} {$k < [llength $loads]} {incr k $group_size} {
    set group [lrange $loads $k [expr {$k + $group_size - 1}]]
    set name "scan_en_tree_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    set sx 0
    set sy 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr sx [$box xMin]
      incr sy [$box yMin]
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  set loads $next
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_en_net
}
global_connect
puts "scan enable tree: $level levels"
