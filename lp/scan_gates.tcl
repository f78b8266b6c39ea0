# Synthesis ties the test enable of the gates it infers low. Each one takes
# scan_en instead, as the RTL's gates do, so every gated register is clocked
# during shift.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set inferred 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4" || [string match *u_cell [$inst getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tie [$test_enable getNet]
  if {$tie ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr inferred
}
if {$inferred == 0} {
  error "no inferred clock gate found"
}
puts "inferred clock gates on scan_en: $inferred"
