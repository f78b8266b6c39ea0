# METAL-ONLY CHANGE, ROUTING SESSION
# A scratch session on the DEF that MECO_BASE_DEF names: the second
# revision's for the third revision's change, each revision's final DEF for
# the response-valid clear (eco/valid.mk). The router rewires
# neighbours and clock trunks on a routed database whatever their wire type
# or dont_touch, and antenna repair adds diodes, so every net that the patch
# does not change is turned into a special net with its own shapes as
# special wires. The router then sees those shapes as fixed metal and
# routes the changed nets alone. Reading the database instead of the DEF
# stops the session, so the DEF is read.
set platform $::env(PLATFORM_DIR)
set stage_dir $::env(MECO_LAYOUT)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(MECO_BASE_DEF)
set block [ord::get_db_block]

# CONNECTION EDITS
# Each edit moves one pin onto a net, made if it is new. The net a pin
# leaves and the net it joins are both changed.
array set changed {}
set edits [open $::env(MECO_EDITS)]
while {[gets $edits line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^connect (\S+) (\S+) (\S+)$} $line -> inst_name pin_name net_name]} {
    error "unparsed edit: $line"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "edit names no instance: $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "edit names no pin: $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isSpecial] || [$old getSigType] in {POWER GROUND CLOCK}} {
      error "edit moves $inst_name/$pin_name off [$old getName], a [$old getSigType] net"
    }
    set changed([$old getName]) 1
    $iterm disconnect
  }
  $iterm connect $net
  set changed($net_name) 1
}
close $edits
puts "changed nets: [array size changed]"

# HELD NETS
# Every other routed net keeps its shapes exactly, as special wires: each
# wire rectangle and each via at its own origin.
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists changed([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held, shapes: $held_shapes"

# CHANGED NETS
set changed_list [open $stage_dir/changed_nets.txt w]
foreach name [lsort [array names changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed_list $name
}
close $changed_list

# ROUTING
# Reserves as in the flow's routing stage. The changed nets are the only
# ones the global router sees. They stay at or below MECO_TOP_LAYER, so
# that the masks above it are not touched: the layers above get no global
# routing capacity and the detailed router stops there. The routing layers
# themselves stay met1 to met4, since the SRAM pins lie on met3 and met4.
set top_layer $::env(MECO_TOP_LAYER)
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set above 0
foreach layer {met1 met2 met3 met4} {
  if {$above} {
    set_global_routing_layer_adjustment $layer 1.0
  }
  if {$layer eq $top_layer} {
    set above 1
  }
}
if {!$above} {
  error "MECO_TOP_LAYER is $top_layer, not one of met1 to met4"
}
global_route -allow_congestion -verbose
detailed_route -top_routing_layer $top_layer -output_drc $stage_dir/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "the router left $violations violations, see $stage_dir/route_drc.rpt"
}

# ANTENNAS
# Antenna repair would add diode cells, so a violation stops the stage. A
# nearer spare or another layer cures it.
set antennas [check_antennas -report_file $stage_dir/route_antenna.rpt]
if {$antennas > 0} {
  error "the changed nets break $antennas antenna rules, see $stage_dir/route_antenna.rpt"
}

# SCRATCH OUTPUT
# Only the changed nets' wiring leaves this session. The held shapes go
# before the DEF is written, since the cell pins' small patches are not
# even-width paths and a special net cannot carry them in DEF.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $stage_dir/routed_scratch.def
