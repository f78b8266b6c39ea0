source flow/views_common.tcl
source flow/spare_pins.tcl

set sdc $::env(VIEWS_SDC)
set case_value $::env(VIEWS_CASE)
set port_skew 0.1

set file [open $sdc]
set text [read $file]
close $file

# SELF-CONTAINED
if {[regexp -line {(^|[;\[])\s*source\s.*$} $text line]} {
  error "$sdc sources another file: [string trim $line]"
}

# READ ON THE NETLIST ALONE
read_corner_libraries $::env(VIEWS_CORNER)
read_verilog $::env(VIEWS_NETLIST)
link_design rdfe
tee -variable messages [list read_sdc $sdc]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {not found|no match|warning|error} $line]} {
    error "$sdc does not read cleanly: $line"
  }
}

# CLOCKS
foreach {clock port} {core_clk clk axi_clk axi_aclk} {
  set found [get_clocks -quiet $clock]
  if {$found eq "" || [get_full_name [get_property $found sources]] ne $port} {
    error "$sdc has no clock $clock on port $port"
  }
}

# MODE
foreach port {scan_en test_mode} {
  set value [sta::pin_sim_logic_value [sta::find_pin $port]]
  if {$value ne $case_value} {
    error "$sdc holds $port at '$value', expected $case_value"
  }
}

# CLOCK-PORT SKEW
# Every path between the two clocks carries the capture clock's own
# uncertainty plus the bound on the skew between the clock ports.
foreach {line side value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) (\w+)$} $text] {
  set own($side,$clock) $value
}
set pairs {}
foreach {line from to side value} [regexp -all -inline -line \
    {^set_clock_uncertainty -(?:rise|fall)_from \[get_clocks \{(\w+)\}\] -(?:rise|fall)_to \[get_clocks \{(\w+)\}\]\s+-(setup|hold) (\S+)$} $text] {
  if {$from eq $to} {
    continue
  }
  if {![info exists own($side,$to)] || abs($value - $own($side,$to) - $port_skew) > 1e-4} {
    error "$sdc: $side uncertainty $value from $from to $to does not add $port_skew ns to the clock's own"
  }
  dict set pairs "$from $to $side" 1
}
foreach pair {"core_clk axi_clk setup" "core_clk axi_clk hold" "axi_clk core_clk setup" "axi_clk core_clk hold"} {
  if {![dict exists $pairs $pair]} {
    error "$sdc has no uncertainty between the clocks for [lindex $pair 2] from [lindex $pair 0] to [lindex $pair 1]"
  }
}

# PORT BUDGETS
foreach {command direction} {set_input_delay input set_output_delay output} {
  set constrained {}
  set pattern [format {^%s .*\[get_ports \{([^\}]+)\}\]$} $command]
  foreach {line port} [regexp -all -inline -line $pattern $text] {
    dict set constrained $port 1
  }
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne $direction || $name in {clk axi_aclk}} {
      continue
    }
    if {![dict exists $constrained $name]} {
      error "$sdc gives $direction $name no $command"
    }
  }
}

# TIMING SET-UP
# The byte offsets of the AXI addresses have no load, so they show as
# unconstrained endpoints and are allowed, as are the spare flops' tied
# clock pins.
tee -variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
set listing 0
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins} $line]} {
    set listing spare
    continue
  }
  if {$listing eq "spare" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {![spare_clock_pin $name]} {
      error "$sdc leaves register pin $name unclocked"
    }
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$name ni {s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]}} {
      error "$sdc leaves $name unconstrained"
    }
    continue
  }
  set listing 0
  if {[regexp -nocase {warning|error|unconstrained|unclocked|loop} $line]} {
    error "$sdc: $line"
  }
}

puts "SDC PASS $sdc at $::env(VIEWS_CORNER)"
