source flow/common.tcl

# INPUTS
set def $::env(CLOCK_DEF)
set spef $::env(CLOCK_SPEF)
set sdc $::env(CLOCK_SDC)
foreach file [list $def $spef $sdc $::env(SRAM_LEF)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $def
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The SDC's port budgets ask for the mean clock arrival, so the SPEF goes in
# first. Read it again afterwards, as sign-off does: the timer keeps the net
# models it built for that arrival, and the SDC's loads would not reach them.
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Every driver with a load must carry parasitics
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation"
}
if {$partial > 0} {
  error "$partial drivers are partly annotated by $spef"
}
set loaded_bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins]} {
    error "unparsed line in the annotation report: $line"
  }
  set nets [get_nets -quiet -of_objects $pins]
  if {$nets ne "NULL" && [llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
    puts "unannotated net with loads: [get_full_name $nets], driven by $name"
    incr loaded_bare
  }
}
if {$loaded_bare > 0} {
  error "nets with loads but no parasitics in $spef: $loaded_bare"
}
puts "$unannotated drivers without parasitics, none of them with a load"

# CLOCK NETWORK
# Breadth first from each clock port through buffers, inverters and clock
# gates. A clock that meets any other cell, or a data pin, stops the run.
# The database escapes the brackets in its names and the timer does not:
# names are kept in the database's form, which get_pins takes as a pattern.
set register_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_clock_pins [get_full_name $pin] $pin
}

proc timer_name {name} {
  return [string map {\\ {}} $name]
}

proc lib_cell {master} {
  if {![info exists ::lib_cells($master)]} {
    set ::lib_cells($master) [get_lib_cells -quiet */$master]
  }
  return $::lib_cells($master)
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1} {
    error "[$inst getName] drives [llength $nets] nets in a clock tree"
  }
  return [lindex $nets 0]
}

proc walk_tree {clock port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $port"
  }
  set ::tree_nets($clock) {}
  set ::tree_cells($clock) {}
  set ::tree_registers($clock) {}
  set ::tree_srams($clock) {}
  set ::tree_gates($clock) {}
  set ::tree_diodes($clock) 0
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    lappend ::tree_nets($clock) $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        lappend ::tree_srams($clock) [list $pin_name $level]
        continue
      }
      # Antenna diodes that routing put on a clock net are loads only
      if {[string match sky130_fd_sc_hd__diode_* $master]} {
        incr ::tree_diodes($clock)
        continue
      }
      set cell [lib_cell $master]
      if {$cell eq ""} {
        error "$master on clock net [$net getName] has no Liberty view"
      }
      if {[get_property $cell is_clock_gate]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          error "$clock reaches $pin_name, which is not the clock pin of the gate"
        }
        lappend ::tree_gates($clock) [list $pin_name [expr {$level + 1}]]
        lappend queue [list [output_net $inst] [expr {$level + 1}]]
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend ::tree_cells($clock) $master
        lappend queue [list [output_net $inst] [expr {$level + 1}]]
      } elseif {[dict exists $::register_clock_pins [timer_name $pin_name]]} {
        lappend ::tree_registers($clock) [list $pin_name $level]
      } else {
        error "$clock reaches $pin_name ($master), which is no register clock pin, gate or buffer"
      }
    }
  }
}

set clock_ports {core_clk clk axi_clk axi_aclk}
foreach {clock port} $clock_ports {
  walk_tree $clock $port
}

# Each register clock pin on exactly one tree, the tied spares on none
set reached {}
foreach {clock port} $clock_ports {
  foreach item $::tree_registers($clock) {
    set pin_name [timer_name [lindex $item 0]]
    if {[dict exists $reached $pin_name]} {
      error "$pin_name is on the trees of both [dict get $reached $pin_name] and $clock"
    }
    dict set reached $pin_name $clock
  }
}
dict for {pin_name pin} $register_clock_pins {
  set master [get_property [$pin instance] ref_name]
  if {[dict exists $reached $pin_name] || [[[ord::get_db] findMaster $master] isBlock] || [spare_clock_pin $pin_name]
      || [get_property [lib_cell $master] is_clock_gate]} {
    continue
  }
  error "register clock pin $pin_name is on neither clock tree"
}

# Every clock gate of the block on one of the trees
set gates 0
foreach inst [$block getInsts] {
  set cell [lib_cell [[$inst getMaster] getName]]
  if {$cell ne "" && [get_property $cell is_clock_gate]} {
    incr gates
  }
}
set gates_on_trees [expr {[llength $::tree_gates(core_clk)] + [llength $::tree_gates(axi_clk)]}]
if {$gates != $gates_on_trees} {
  error "$gates clock gates in the block, $gates_on_trees of them on the clock trees"
}

# ARRIVALS
# Early and late arrival of the clock's rising edge at a pin, in ns.
proc rise_arrival {pin_name clock} {
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin_name] }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---" || $late eq "---"} {
    error "no rising $clock edge reaches $pin_name"
  }
  return [list $early $late]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set pin_table [open $out/clock_pins.tsv w]
puts $pin_table [join {clock kind pin level early_ns late_ns} "\t"]
foreach {clock port} $clock_ports {
  foreach kind {registers srams gates} {
    set late_times($clock,$kind) {}
    set mid_times($clock,$kind) {}
    set levels($clock,$kind) {}
    foreach item [set ::tree_$kind\($clock\)] {
      lassign $item pin_name level
      lassign [rise_arrival $pin_name $clock] early late
      lappend late_times($clock,$kind) $late
      lappend mid_times($clock,$kind) [expr {($early + $late) / 2.0}]
      lappend levels($clock,$kind) $level
      puts $pin_table [join [list $clock $kind [timer_name $pin_name] $level $early $late] "\t"]
    }
  }
}
close $pin_table

# FIGURES
set figures {}
proc figure {name value {format %.4f}} {
  lappend ::figures $name [format $format $value]
}

proc spread_figures {prefix times} {
  if {![llength $times]} {
    error "no clock arrival found for $prefix"
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  figure ${prefix}_count [llength $times] %d
  figure ${prefix}_mean_ns [mean $times]
  figure ${prefix}_earliest_ns $earliest
  figure ${prefix}_latest_ns $latest
  figure ${prefix}_spread_ns [expr {$latest - $earliest}]
}

set sram_pins [llength $::tree_srams(core_clk)]
if {$sram_pins != 16 || [llength $::tree_srams(axi_clk)] != 0} {
  error "expected the 16 SRAM clock pins on core_clk, found $sram_pins on core_clk and [llength $::tree_srams(axi_clk)] on axi_clk"
}

set all_cells {}
set all_levels {}
set all_wire 0.0
set dbu [$block getDbUnitsPerMicron]
foreach {clock port} $clock_ports {
  set prefix [lindex [split $clock _] 0]
  spread_figures ${prefix}_reg $late_times($clock,registers)
  spread_figures ${prefix}_reg_mid $mid_times($clock,registers)
  if {$clock eq "core_clk"} {
    spread_figures ${prefix}_sram $late_times($clock,srams)
  }
  figure ${prefix}_gate_count [llength $late_times($clock,gates)] %d
  if {[llength $late_times($clock,gates)]} {
    figure ${prefix}_gate_mean_ns [mean $late_times($clock,gates)]
  }

  set buffers 0
  set inverters 0
  foreach master $::tree_cells($clock) {
    if {[get_property [lib_cell $master] is_inverter]} {
      incr inverters
    } else {
      incr buffers
    }
  }
  figure ${prefix}_buffers $buffers %d
  figure ${prefix}_inverters $inverters %d
  figure ${prefix}_antenna_diodes $::tree_diodes($clock) %d
  foreach master [lsort -unique $::tree_cells($clock)] {
    figure ${prefix}_cells_[string map {sky130_fd_sc_hd__ {}} $master] [llength [lsearch -all $::tree_cells($clock) $master]] %d
  }
  set level [tcl::mathfunc::max {*}$levels($clock,registers)]
  figure ${prefix}_levels $level %d
  figure ${prefix}_levels_least [tcl::mathfunc::min {*}$levels($clock,registers)] %d

  # Routed length of every net in the tree
  set wire 0
  foreach net $::tree_nets($clock) {
    if {[$net getWire] eq "NULL"} {
      error "clock net [$net getName] has no routing in $def"
    }
    incr wire [[$net getWire] getLength]
  }
  figure ${prefix}_nets [llength $::tree_nets($clock)] %d
  figure ${prefix}_wire_um [expr {double($wire) / $dbu}] %.1f

  lappend all_cells {*}$::tree_cells($clock)
  lappend all_levels $level
  set all_wire [expr {$all_wire + double($wire) / $dbu}]
}
figure clock_buffers [llength $all_cells] %d
figure clock_levels [tcl::mathfunc::max {*}$all_levels] %d
figure clock_wire_um $all_wire %.1f
figure core_sram_minus_reg_mean_ns [expr {[mean $late_times(core_clk,srams)] - [mean $late_times(core_clk,registers)]}]

# REPORT
set table [open $out/clock_figures.csv w]
puts $table "figure,value"
foreach {name value} $figures {
  puts $table "$name,$value"
}
close $table

set report [open $out/clock_figures.rpt w]
puts $report "Clock figures of $def"
puts $report "Parasitics $spef, constraints $sdc"
puts $report "Late rising arrivals with the SDC's derates, on-chip variation, propagated clocks"
puts $report ""
puts $report [format "%-26s %6s %9s %9s %9s %9s" "clock pins" pins mean earliest latest spread]
foreach {label prefix} {"core_clk registers" core_reg "core_clk SRAM clk0/clk1" core_sram "axi_clk registers" axi_reg} {
  set row [list $label]
  foreach name {count mean_ns earliest_ns latest_ns spread_ns} {
    lappend row [dict get $figures ${prefix}_$name]
  }
  puts $report [format "%-26s %6s %9s %9s %9s %9s" {*}$row]
}
foreach prefix {core axi} {
  if {[dict get $figures ${prefix}_gate_count] > 0} {
    puts $report [format "%-26s %6s %9s" "$prefix clock gates CLK" [dict get $figures ${prefix}_gate_count] \
      [dict get $figures ${prefix}_gate_mean_ns]]
  }
}
puts $report ""
puts $report "Registers at the midpoint of early and late arrival, as sign-off measures them"
foreach {label prefix} {"core_clk registers" core_reg_mid "axi_clk registers" axi_reg_mid} {
  set row [list $label]
  foreach name {count mean_ns earliest_ns latest_ns spread_ns} {
    lappend row [dict get $figures ${prefix}_$name]
  }
  puts $report [format "%-26s %6s %9s %9s %9s %9s" {*}$row]
}
puts $report ""
puts $report [format "%-26s %9s %9s %9s %9s %9s" "tree" buffers inverters levels nets wire_um]
foreach prefix {core axi} {
  set row [list "${prefix}_clk"]
  foreach name {buffers inverters levels nets wire_um} {
    lappend row [dict get $figures ${prefix}_$name]
  }
  puts $report [format "%-26s %9s %9s %9s %9s %9s" {*}$row]
}
puts $report ""
puts $report "Cells of each tree"
foreach {name value} $figures {
  if {[regexp {^(core|axi)_cells_(.*)$} $name -> prefix master]} {
    puts $report [format "  %-6s %-24s %5s" $prefix $master $value]
  }
}
close $report
puts "clock figures written to $out/clock_figures.rpt"
