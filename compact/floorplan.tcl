source flow/common.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_verilog $::env(FLOW_NETLIST)
link_design rdfe
read_constraints $::env(FLOW_SDC)
check_constraints

# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 SRAM macros, found [llength $macros]"
}

# OUTLINE
# The die is twice as wide as it is high, and the core inside the base's
# margins holds the cells and macros at the starting utilization given.
set utilization $::env(COMPACT_UTILIZATION)
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# 2 H^2 - b H - c = 0 for a die of 2H by H
set b [expr {4.0 * $margin_y + 2.0 * $margin_x}]
set c [expr {$core_target - 4.0 * $margin_x * $margin_y}]
set die_height [expr {($b + sqrt($b * $b + 8.0 * $c)) / 4.0}]
set core_rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_sites [expr {round((2 * $die_height - 2 * $margin_x) / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# MACRO FIELD
# The base's rows, orientations and branch columns. The channels and edge
# gaps keep the base's widths, so the central gap takes what the outline
# leaves.
set sram [[lindex $macros 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel $::env(COMPACT_CHANNEL)
set edge_gap $::env(COMPACT_EDGE_GAP)
set strip 50.0
set grid_pitch 6.9
set grid_lift 0.8
set halo 10.0

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set centre_gap [expr {$core_width - 4 * $sram_width - 2 * $channel - 2 * $edge_gap}]

# Each row's top edge sits 0.8 um above a multiple of 6.9 um, which routes
# cleanly over the SRAM's pin pattern.
proc snap_top {y} {
  set k [expr {round(($y - $::grid_lift) / $::grid_pitch)}]
  return [expr {$k * $::grid_pitch + $::grid_lift}]
}
set south_y [expr {[snap_top [expr {$core_y0 + $strip + $sram_height}]] - $sram_height}]
set north_y [expr {[snap_top [expr {$core_y1 - $strip}]] - $sram_height}]

set column_x(0) [expr {$core_x0 + $edge_gap}]
set column_x(2) [expr {$column_x(0) + $sram_width + $channel}]
set column_x(1) [expr {$core_x1 - $edge_gap - $sram_width}]
set column_x(3) [expr {$column_x(1) - $channel - $sram_width}]
foreach branch {0 1 2 3} {
  set column_x($branch) [expr {round($column_x($branch) / 0.005) * 0.005}]
}

foreach inst $macros {
  if {![regexp {u_sram_b([0-3])_(even|odd)[./]u_macro$} [$inst getName] -> branch bank]} {
    error "macro [$inst getName] is not a sample bank"
  }
  set east [expr {$branch % 2}]
  if {$bank eq "even"} {
    set y $south_y
    set orient [expr {$east ? "MY" : "R0"}]
  } else {
    set y $north_y
    set orient [expr {$east ? "R180" : "MX"}]
  }
  place_macro -macro_name [$inst getName] -location [list $column_x($branch) $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  incr banks($branch,$bank)
}
foreach branch {0 1 2 3} {
  foreach bank {even odd} {
    if {![info exists banks($branch,$bank)]} {
      error "bank $bank of branch $branch has no macro"
    }
  }
}

# CHANNEL MOUTHS
# Soft blockages keep the placer out of the channel ends, where the routes
# into the channel meet the strips and the band; the middle stays open for the
# read-address registers that sit beside addr1[3:1].
set mouth 30.0
foreach {west east} [list \
    [expr {$column_x(0) + $sram_width}] $column_x(2) \
    [expr {$column_x(3) + $sram_width}] $column_x(1)] {
  foreach y [list $south_y [expr {$south_y + $sram_height - $mouth}] \
                  $north_y [expr {$north_y + $sram_height - $mouth}]] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($west * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($east * $dbu)}] [expr {round(($y + $mouth) * $dbu)}]]
    $blockage setSoft
  }
}

# GAP MOUTHS
# A trial form that blocks the last 30 um of each inner column's row at the
# gap, as the channel mouths do
set gap_mouth $::env(COMPACT_GAP_MOUTH)
if {$gap_mouth > 0} {
  set gap_west [expr {$column_x(2) + $sram_width}]
  set gap_east $column_x(3)
  foreach {x0 x1} [list $gap_west [expr {$gap_west + $gap_mouth}] [expr {$gap_east - $gap_mouth}] $gap_east] {
    foreach y [list [expr {$south_y + $sram_height - $mouth}] $north_y] {
      set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($y + $mouth) * $dbu)}]]
      $blockage setSoft
    }
  }
}

# GAP CORNERS
# Where the central gap opens into the band, the tree's upper levels and the
# gap's south-north routes turn around the inner columns' read-port corners.
# Soft blockages in the band beside each such corner keep cells off the
# turn, as the channel mouths do at the channel ends.
set gap_corner $::env(COMPACT_GAP_CORNER)
if {$gap_corner > 0} {
  set gap_west [expr {$column_x(2) + $sram_width}]
  set gap_east $column_x(3)
  foreach x [list $gap_west $gap_east] {
    foreach {y0 y1} [list [expr {$south_y + $sram_height + $halo}] [expr {$south_y + $sram_height + $halo + $gap_corner}] \
                          [expr {$north_y - $halo - $gap_corner}] [expr {$north_y - $halo}]] {
      set blockage [odb::dbBlockage_create $block \
        [expr {round(($x - $gap_corner) * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($x + $gap_corner) * $dbu)}] [expr {round($y1 * $dbu)}]]
      $blockage setSoft
    }
  }
}

# PINS
# The base's pins on the same edges and in the same order, each at its
# fraction of the edge on the nearest track, and never closer than two
# tracks to the one before it.
set pin_tracks(met2) {0.23 0.46}
set pin_tracks(met3) {0.34 0.68}
proc compact_pin {name side layer fraction span across} {
  lappend ::pins_on($side) [list $fraction $name $layer $span $across]
}
source $::env(COMPACT_PINS)

set die_x1_dbu [expr {round($die_width * $dbu)}]
set die_y1_dbu [expr {round($die_height * $dbu)}]
foreach side {south north west east} {
  set length [expr {$side in {south north} ? $die_width : $die_height}]
  set last -1000
  foreach pin [lsort -real -index 0 $pins_on($side)] {
    lassign $pin fraction name layer span across
    lassign $pin_tracks($layer) offset pitch
    set track [expr {max(round(($fraction * $length - $offset) / $pitch), $last + 2)}]
    set last $track
    set centre [expr {round(($offset + $track * $pitch) * $dbu)}]
    set half_span [expr {round($span * $dbu / 2.0)}]
    set depth [expr {round($across * $dbu)}]
    switch $side {
      south { set box [list [expr {$centre - $half_span}] 0 [expr {$centre + $half_span}] $depth] }
      north { set box [list [expr {$centre - $half_span}] [expr {$die_y1_dbu - $depth}] [expr {$centre + $half_span}] $die_y1_dbu] }
      west  { set box [list 0 [expr {$centre - $half_span}] $depth [expr {$centre + $half_span}]] }
      east  { set box [list [expr {$die_x1_dbu - $depth}] [expr {$centre - $half_span}] $die_x1_dbu [expr {$centre + $half_span}]] }
    }
    if {[lindex $box 0] < 0 || [lindex $box 1] < 0 || [lindex $box 2] > $die_x1_dbu || [lindex $box 3] > $die_y1_dbu} {
      error "pin $name does not fit on the $side edge"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# TAPS
tapcell -distance 14 -tapcell_master $tap_master -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source $::env(COMPACT_PDN)

# CHECKS
source flow/check_macros.tcl
foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning
}

# FEED POINTS
# The block is fed at both ends of every met5 strap, 1 um inside the west and
# east edges, for the sign-off configuration's power.sources.
set sources [open $out/power_sources.toml w]
foreach net_name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$wire xMin] > 0 || [$wire xMax] < round($die_width * $dbu)} {
        continue
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      lappend points [format {["met5", %.2f, %.2f]} 1.0 $y]
      lappend points [format {["met5", %.2f, %.2f]} [expr {$die_width - 1.0}] $y]
    }
  }
  if {[llength $points] == 0} {
    error "no met5 strap of $net_name reaches both side edges"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# FLOORPLAN FIGURES
set figures [open $out/1_floorplan.txt w]
puts $figures "die_um $die_width $die_height"
puts $figures "core_um $core_x0 $core_y0 $core_x1 $core_y1"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
puts $figures "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $figures "edge_gap_um $edge_gap"
puts $figures "south_strip_um [format %.2f [expr {$south_y - $core_y0}]]"
puts $figures "north_strip_um [format %.2f [expr {$core_y1 - $north_y - $sram_height}]]"
puts $figures "central_band_um [format %.2f [expr {$north_y - $south_y - $sram_height}]]"
puts $figures "centre_gap_um [format %.2f [expr {$column_x(3) - $column_x(2) - $sram_width}]]"
puts $figures "channel_um [format %.2f [expr {$column_x(2) - $column_x(0) - $sram_width}]]"
close $figures

report_design_area
write_stage 1_floorplan
