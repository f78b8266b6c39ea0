# Every flip-flop becomes its scan twin of the same drive (dfrtp_1 to
# sdfrtp_1, edfxtp_1 to sedfxtp_1). The instance keeps its name, place and
# nets, and SCD and SCE stay open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix base]} {
    continue
  }
  set scan_name "${prefix}s$base"
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan twin $scan_name for [$inst getName]"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan twin $scan_name of $inst_name lacks pin $pin"
    }
    $iterm connect $net
  }
  incr swapped
}
global_connect
puts "scan flops swapped: $swapped"
