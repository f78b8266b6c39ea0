source flow/views_common.tcl

set side $::env(READBACK_SIDE)
set corner $::env(VIEWS_CORNER)
set out $::env(READBACK_DIR)

# PORT GROUPS
# Name, direction and ports. Inputs are timed from the port to the first
# register, outputs from the last register to the port.
set port_groups {
  sample_*  in  {sample_data[*] sample_valid}
  tx_in     in  {tx_in[*]}
  tx_out    out {tx_out[*]}
  llr_*     out {llr_data[*] llr_valid}
  s_axi_*   in  {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                 s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}
  s_axi_*   out {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                 s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}
  irq       out {irq}
  scan_in   in  {scan_in[*]}
  scan_out  out {scan_out[*]}
  resets    in  {rst_n axi_aresetn}
}

# Worst setup and hold slack of each group, one row each, with the port of
# the worst path. A group without a timed path gets the slack "none".
proc write_port_slacks {file_name label} {
  set file [open $file_name a]
  foreach {group direction ports} $::port_groups {
    set objects [get_ports $ports]
    set reach [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set worst none
      set port -
      foreach end [sta::find_timing_paths $reach $objects -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set point [expr {$direction eq "in" ? "startpoint" : "endpoint"}]
          set port [get_full_name [get_property $end $point]]
        }
      }
      if {$worst ne "none"} {
        set worst [format %.4f $worst]
      }
      puts $file [join [list $label $group $direction $check $worst $port] "\t"]
    }
  }
  close $file
}

# CLOCK ARRIVAL AT A REFERENCE PIN
# Early and late arrival of the clock's rising edge, in ns.
proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $late eq "---"} {
    error "no rising $clock edge reaches $pin"
  }
  return [list $early $late]
}

# CONSTRAINTS FOR THE TOP
# The written constraints are read in a child interpreter whose commands
# record each line, and the top gets them back with the budgets that count
# from a reference pin turned into plain delays at this corner. A line of
# any other kind stops the translation.
proc object_token {kind args} {
  lmap name [lindex $args end] { string cat @ $kind @ $name }
}

proc design_token {args} {
  if {[llength $args] == 0} {
    return @design@
  }
  record_line current_design {*}$args
}

proc record_line {command args} {
  lappend ::recorded [list $command $args]
  return ""
}

# An argument made only of object tokens goes back as one get_ command.
proc sdc_argument {value} {
  if {$value eq "@design@"} {
    return {[current_design]}
  }
  if {[llength $value] == 0 || [lsearch -not -regexp $value {^@(port|pin|clock|lib_cell)@}] >= 0} {
    return $value
  }
  set kinds [lsort -unique [lmap token $value { lindex [split $token @] 1 }]]
  if {[llength $kinds] != 1} {
    error "mixed objects in one argument: $value"
  }
  set command [dict get {port get_ports pin get_pins clock get_clocks lib_cell get_lib_cells} $kinds]
  set names [lmap token $value { regsub {^@[a-z_]+@} $token {} }]
  return "\[$command {[join $names]}\]"
}

proc top_constraints {written top_sdc} {
  set ::recorded {}
  set reader [interp create]
  foreach kind {port pin clock lib_cell} command {get_ports get_pins get_clocks get_lib_cells} {
    interp alias $reader $command {} object_token $kind
  }
  interp alias $reader current_design {} design_token
  interp alias $reader list {} concat
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_input_delay
                   set_output_delay set_max_delay set_false_path set_load set_case_analysis set_timing_derate
                   set_max_transition set_driving_cell} {
    interp alias $reader $command {} record_line $command
  }
  $reader eval [list source $written]
  interp delete $reader

  set file [open $top_sdc w]
  foreach line $::recorded {
    lassign $line command arguments
    switch -- $command {
      current_design {
        continue
      }
      set_timing_derate {
        # The model's checks hold the block's derates, its delays do not, so
        # the top derates the block's delays as the block's own cells were.
        # The SRAM's own derate is part of the checks, and the top has no
        # such cell.
        if {[lsearch -regexp $arguments {^@lib_cell@}] >= 0} {
          continue
        }
      }
      set_input_delay -
      set_output_delay {
        set at [lsearch -exact $arguments -reference_pin]
        if {$at >= 0} {
          set pin [regsub {^@pin@} [lindex $arguments $at+1 0] {}]
          set clock [regsub {^@clock@} [lindex $arguments [lsearch -exact $arguments -clock]+1 0] {}]
          if {"-clock_fall" in $arguments || !("-min" in $arguments || "-max" in $arguments)} {
            error "$command without -min or -max, or on a falling edge: $arguments"
          }
          lassign [rise_arrival $pin $clock] early late
          set value [lindex $arguments 0]
          if {$command eq "set_input_delay"} {
            set value [expr {$value + ("-max" in $arguments ? $late : $early)}]
          } else {
            set value [expr {$value - ("-max" in $arguments ? $early : $late)}]
          }
          set arguments [lreplace $arguments $at $at+1]
          lset arguments 0 [format %.6f $value]
        }
      }
    }
    puts $file [join [concat $command [lmap argument $arguments { sdc_argument $argument }]]]
  }
  close $file
}

# FLAT BLOCK
# The routed block with its extracted parasitics and the constraints that
# the models were written from. Sign-off removes the clock reconvergence
# pessimism, which a model cannot do on its paths to the outputs, so the
# block is timed both ways and compared without it.
if {$side eq "flat"} {
  read_corner_libraries $corner
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
  read_routed_constraints $::env(VIEWS_SDC)

  set table $out/flat_$corner.tsv
  file delete $table
  write_port_slacks $table flat_crpr
  write_sdc -digits 6 $out/flat_$corner.sdc
  top_constraints $out/flat_$corner.sdc $out/top_$corner.sdc
  set ::sta_crpr_enabled 0
  write_port_slacks $table flat
} else {
  # TOP FROM THE VIEWS
  read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(VIEWS_LEF)
  read_liberty $::env(VIEWS_LIB)
  read_verilog $::env(READBACK_TOP)
  link_design rdfe_handoff_top
  tee -variable messages [list read_sdc $out/top_$corner.sdc]
  foreach line [split $messages "\n"] {
    if {[regexp -nocase {not found|no match|warning|error} $line]} {
      error "constraints of the top: $line"
    }
  }
  set ::sta_crpr_enabled 0

  set table $out/views_$::env(READBACK_LABEL)_$corner.tsv
  file delete $table
  write_port_slacks $table views
}
