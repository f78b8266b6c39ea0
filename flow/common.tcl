# LIBRARIES
set platform $::env(PLATFORM_DIR)
set libs $::env(PDK_ROOT)/sky130A/libs.ref
set out $::env(FLOW_DIR)

# The SRAM has a typical view only. Its copy lacks the 0.04 ns pin slew limit
# that no cell can meet, and the SDC bounds those pins instead.
read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)

set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# TIMING SET-UP
proc read_constraints {sdc} {
  # A constraint that matches nothing is a fault, not a warning.
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[regexp -nocase {not found|no match|matches nothing} $line]} {
      error "constraint matches nothing: $line"
    }
  }
}

proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

source [file dirname [info script]]/spare_pins.tcl

proc check_constraints {} {
  tee -variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {![spare_clock_pin $pin]} {
        error "timing set-up is incomplete: unclocked register pin $pin"
      }
      continue
    }
    set listing 0
    if {[regexp -nocase {warning|unconstrained|unclocked|loop} $line]} {
      error "timing set-up is incomplete: $line"
    }
  }
}

proc write_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}
