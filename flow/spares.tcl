# SPARE CELLS
# Sourced by the placement stage after global placement and repair, before
# detailed placement, so that the legalizer places the spares with the rest.
# The numbers and their reasons are in the floorplan and clocking notes,
# section Spare cells. Writes $out/3_spares.txt, the plan that the spare-cell
# check reads back.
#
# A module is one tie cell and one cell of each type below, in two rows of
# about 27 um. Every input of the module is tied to the tie cell's LO output,
# the reset of the flop included, so the flop is held in reset; outputs stay
# open. The tie cell's HI output is left open.

set spare_types {
  inv   sky130_fd_sc_hd__inv_2
  buf   sky130_fd_sc_hd__buf_4
  nand2 sky130_fd_sc_hd__nand2_2
  nor2  sky130_fd_sc_hd__nor2_2
  and2  sky130_fd_sc_hd__and2_2
  or2   sky130_fd_sc_hd__or2_2
  aoi21 sky130_fd_sc_hd__a21oi_2
  oai21 sky130_fd_sc_hd__o21ai_2
  xor2  sky130_fd_sc_hd__xor2_2
  xnor2 sky130_fd_sc_hd__xnor2_2
  mux2  sky130_fd_sc_hd__mux2_2
  dff   sky130_fd_sc_hd__dfrtp_2
}
set spare_tie_master sky130_fd_sc_hd__conb_1

# Cells of each row, west to east; the tie cell sits between the rows' middles.
set spare_rows {
  {xor2 dff tie xnor2}
  {mux2 aoi21 oai21 and2 buf nand2 nor2 or2 inv}
}

# Bins of about 240 um: every bin that holds a register gets one module, and
# the rest are dealt out in proportion to each bin's cell area.
set spare_module_count 84
set spare_bin_um 240.0
# Clearance from macros (beyond their 10 um halo), channels and blockages
set spare_clearance_um 5.0

proc spare_fail {message} {
  error "spare cells: $message"
}

proc spare_um {value} {
  return [expr {double($value) / $::dbu}]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [spare_um [$core xMin]]
set core_y0 [spare_um [$core yMin]]
set core_x1 [spare_um [$core xMax]]
set core_y1 [spare_um [$core yMax]]
set site_um 0.46
set row_um 2.72

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    spare_fail "the database already holds [$inst getName]"
  }
}

# MASTERS AND MODULE SIZE
set db [ord::get_db]
set spare_master(tie) [$db findMaster $spare_tie_master]
foreach {type name} $spare_types {
  set spare_master($type) [$db findMaster $name]
}
foreach type [array names spare_master] {
  if {$spare_master($type) eq "NULL"} {
    spare_fail "no master for $type"
  }
}
# One free site between cells, two beside the tie cell (its padding).
proc spare_row_width {row} {
  set sites 0
  foreach type $row {
    set w [expr {round([$::spare_master($type) getWidth] / ($::site_um * $::dbu))}]
    incr sites [expr {$w + ($type eq "tie" ? 2 : 1)}]
  }
  return [expr {$sites * $::site_um}]
}
set module_w 0.0
foreach row $spare_rows {
  set module_w [expr {max($module_w, [spare_row_width $row])}]
}
set module_h [expr {[llength $spare_rows] * $row_um}]

# KEEP-OUTS
# Macros with their halo, the channels between the paired macros and the
# soft blockages over the channel mouths, each widened by half a module and
# the clearance, so that a module centre outside them keeps the module out.
set keepouts {}
set macro_boxes {}
set half_w [expr {$module_w / 2.0 + $spare_clearance_um}]
set half_h [expr {$module_h / 2.0 + $spare_clearance_um}]
proc spare_keepout {x0 y0 x1 y1} {
  lappend ::keepouts [list [expr {$x0 - $::half_w}] [expr {$y0 - $::half_h}] \
                           [expr {$x1 + $::half_w}] [expr {$y1 + $::half_h}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo 10.0
    lappend macro_boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] \
                              [spare_um [$box xMax]] [spare_um [$box yMax]]]
    spare_keepout [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
                  [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]
  }
}
# A channel is the gap between two macros of one row that lie closer than
# 100 um side by side.
foreach a $macro_boxes {
  foreach b $macro_boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$ay0 == $by0 && $bx0 > $ax1 && $bx0 - $ax1 < 100.0} {
      spare_keepout $ax1 $ay0 $bx0 $ay1
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_keepout [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]
}
set free_x0 [expr {$core_x0 + $half_w}]
set free_y0 [expr {$core_y0 + $half_h}]
set free_x1 [expr {$core_x1 - $half_w}]
set free_y1 [expr {$core_y1 - $half_h}]

proc spare_blocked {x y} {
  if {$x < $::free_x0 || $x > $::free_x1 || $y < $::free_y0 || $y > $::free_y1} {
    return 1
  }
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  foreach {mx my} $::module_centres {
    if {abs($x - $mx) < $::module_w + 2.0 && abs($y - $my) < $::module_h + 2.0} {
      return 1
    }
  }
  return 0
}

# The nearest free point: from the wanted point, each keep-out that holds it
# offers its four edges; the nearest free offer wins. Offers that lie in
# another keep-out are searched from in turn.
proc spare_free_point {x y} {
  set todo [list [list $x $y]]
  set seen {}
  set best {}
  set best_d 1e30
  for {set step 0} {$step < 400 && [llength $todo] > 0} {incr step} {
    set todo [lsort -real -index 2 [lmap p $todo {list {*}[lrange $p 0 1] [expr {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y)}]}]]
    lassign [lindex $todo 0] px py pd
    set todo [lrange $todo 1 end]
    if {$pd >= $best_d} {
      break
    }
    set key [format %.2f,%.2f $px $py]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    if {![spare_blocked $px $py]} {
      set best [list $px $py]
      set best_d $pd
      continue
    }
    set boxes $::keepouts
    foreach {mx my} $::module_centres {
      lappend boxes [list [expr {$mx - $::module_w - 2.01}] [expr {$my - $::module_h - 2.01}] \
                          [expr {$mx + $::module_w + 2.01}] [expr {$my + $::module_h + 2.01}]]
    }
    lappend boxes [list $::free_x0 $::free_y0 $::free_x1 $::free_y1 inside]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 inside
      if {$inside eq "inside"} {
        lappend todo [list [expr {min(max($px, $x0), $x1)}] [expr {min(max($py, $y0), $y1)}]]
      } elseif {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
        lappend todo [list [expr {$x0 - 0.01}] $py] [list [expr {$x1 + 0.01}] $py] \
                     [list $px [expr {$y0 - 0.01}]] [list $px [expr {$y1 + 0.01}]]
      }
    }
  }
  if {$best eq {}} {
    spare_fail "no free point near [format {%.1f %.1f} $x $y]"
  }
  return $best
}

# LOGIC BY BIN
set register_pattern {__(s|se)?df|__e?dfxtp|__dl(x|r)}
# The core is cut into equal bins of about spare_bin_um on a side.
set bins_x [expr {max(1, round(($core_x1 - $core_x0) / $spare_bin_um))}]
set bins_y [expr {max(1, round(($core_y1 - $core_y0) / $spare_bin_um))}]
set bin_w [expr {($core_x1 - $core_x0) / $bins_x}]
set bin_h [expr {($core_y1 - $core_y0) / $bins_y}]
array set bin_area {}
array set bin_registers {}
array set bin_cells {}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0}]
  set y [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]
  set bx [expr {min($bins_x - 1, max(0, int(($x - $core_x0) / $bin_w)))}]
  set by [expr {min($bins_y - 1, max(0, int(($y - $core_y0) / $bin_h)))}]
  set area [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  set key $bx,$by
  if {![info exists bin_area($key)]} {
    set bin_area($key) 0.0
    set bin_registers($key) 0
  }
  set bin_area($key) [expr {$bin_area($key) + $area}]
  lappend bin_cells($key) [list $x $y $area]
  set total_area [expr {$total_area + $area}]
  if {[regexp $register_pattern [$master getName]]} {
    incr bin_registers($key)
  }
}

# MODULES BY BIN
set bins [lsort -dictionary [array names bin_area]]
set floor_count 0
foreach key $bins {
  set count($key) [expr {$bin_registers($key) > 0 ? 1 : 0}]
  incr floor_count $count($key)
}
set rest [expr {$spare_module_count - $floor_count}]
if {$rest < 0} {
  spare_fail "$floor_count bins hold registers, more than $spare_module_count modules"
}
set extra_total 0.0
foreach key $bins {
  set extra($key) [expr {max(0.0, $spare_module_count * $bin_area($key) / $total_area - $count($key))}]
  set extra_total [expr {$extra_total + $extra($key)}]
}
set remainders {}
foreach key $bins {
  set share [expr {$extra_total > 0 ? $extra($key) * $rest / $extra_total : 0.0}]
  incr count($key) [expr {int($share)}]
  lappend remainders [list $key [expr {$share - int($share)}]]
}
set given 0
foreach key $bins {
  incr given $count($key)
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_module_count - $given - 1}]] {
  incr count([lindex $item 0])
}

# MODULE CENTRES
# A bin with n modules is cut from west to east into n slices of equal cell
# area; each module goes to its slice's centre of cell area, moved to the
# nearest free point.
set module_centres {}
set wanted_centres {}
foreach key $bins {
  set n $count($key)
  if {$n == 0} {
    continue
  }
  set cells [lsort -real -index 0 $bin_cells($key)]
  set slice_area [expr {$bin_area($key) / $n}]
  set acc 0.0
  set sx 0.0
  set sy 0.0
  set sa 0.0
  set slice 0
  foreach cell $cells {
    lassign $cell x y area
    set sx [expr {$sx + $x * $area}]
    set sy [expr {$sy + $y * $area}]
    set sa [expr {$sa + $area}]
    set acc [expr {$acc + $area}]
    if {$acc >= ($slice + 1) * $slice_area - 1e-6 && $slice < $n} {
      lappend wanted_centres [list [expr {$sx / $sa}] [expr {$sy / $sa}] $key]
      set sx 0.0
      set sy 0.0
      set sa 0.0
      incr slice
    }
  }
  if {$slice < $n} {
    lappend wanted_centres [list [expr {$sx / max($sa, 1e-9)}] [expr {$sy / max($sa, 1e-9)}] $key]
  }
}
if {[llength $wanted_centres] != $spare_module_count} {
  spare_fail "[llength $wanted_centres] module centres for $spare_module_count modules"
}
set centres {}
foreach wanted $wanted_centres {
  lassign $wanted x y key
  lassign [spare_free_point $x $y] fx fy
  lappend module_centres $fx $fy
  lappend centres [list $fx $fy $key [expr {abs($fx - $x) + abs($fy - $y)}]]
}

# MODULES
# Numbered from south-west to north-east. Each module's rows start on a row
# boundary and its cells on the site grid; the legalizer then fits them.
set centres [lsort -real -index 0 [lsort -real -index 1 $centres]]
set centres [lsort -command {apply {{a b} {
  set ra [expr {int([lindex $a 1] / 100.0)}]
  set rb [expr {int([lindex $b 1] / 100.0)}]
  if {$ra != $rb} { return [expr {$ra - $rb}] }
  return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
}}} $centres]

set plan [open $out/3_spares.txt w]
puts $plan "# Spare-cell plan written by flow/spares.tcl: module count, bin, bound inputs, then one line a module and one a cell"
puts $plan "modules $spare_module_count"
puts $plan [format "bins %d %d %.2f %.2f" $bins_x $bins_y $bin_w $bin_h]
puts $plan "bins_with_registers $floor_count"
puts $plan "types [join [dict keys $spare_types] { }]"
set index 0
foreach centre $centres {
  lassign $centre cx cy key shift
  set module [format spare_m%02d $index]
  incr index
  puts $plan [format "module %s %.3f %.3f bin %s shift %.1f" $module $cx $cy $key $shift]
  set tie_net [odb::dbNet_create $block ${module}_lo]
  $tie_net setSigType SIGNAL
  set row0 [expr {round(($cy - $module_h / 2.0 - $core_y0) / $row_um)}]
  set row_index 0
  set members {}
  foreach row $spare_rows {
    set x [expr {$core_x0 + round(($cx - [spare_row_width $row] / 2.0 - $core_x0) / $site_um) * $site_um}]
    set y [expr {$core_y0 + ($row0 + $row_index) * $row_um}]
    foreach type $row {
      if {$type eq "tie"} {
        set x [expr {$x + $site_um}]
      }
      set inst [odb::dbInst_create $block $spare_master($type) ${module}_$type]
      if {$inst eq "NULL"} {
        spare_fail "could not create ${module}_$type"
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setOrient [expr {($row0 + $row_index) % 2 ? "MX" : "R0"}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [spare_um [$spare_master($type) getWidth]] + $site_um * ($type eq "tie" ? 2 : 1)}]
      lappend members $type $inst
    }
    incr row_index
  }
  foreach {type inst} $members {
    foreach mterm [[$inst getMaster] getMTerms] {
      set pin [$mterm getName]
      set sig [$mterm getSigType]
      if {$sig eq "POWER" || $sig eq "GROUND"} {
        continue
      }
      if {$type eq "tie"} {
        if {$pin eq "LO"} {
          [$inst findITerm $pin] connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm $pin] connect $tie_net
      }
    }
    # A flop marked dont_touch stops the clock tree builder, so the flops
    # stay free; they have no timing path that a repair could act on.
    if {$type ne "dff"} {
      $inst setDoNotTouch 1
    }
    puts $plan [format "cell %s %s %s %s" $module $type [$inst getName] [[$inst getMaster] getName]]
  }
  # Connections are only possible before the net is marked.
  $tie_net setDoNotTouch 1
}
close $plan
global_connect

# Every spare has its supply pins on the rails.
set spare_insts 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_insts
  foreach pin {VPWR VGND VPB VNB} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      spare_fail "[$inst getName]/$pin is not on a supply"
    }
  }
}
set expected [expr {$spare_module_count * ([llength [dict keys $spare_types]] + 1)}]
if {$spare_insts != $expected} {
  spare_fail "$spare_insts spare instances, expected $expected"
}
puts [format "spare cells: %d modules, %d instances, module %.1f x %.1f um" \
  $spare_module_count $spare_insts $module_w $module_h]
