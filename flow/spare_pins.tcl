# SPARE FLOP CLOCK PINS
# The spare flops of flow/spares.tcl have their clock pin tied low: they hold
# no state until a later change connects them. Their clock pins are the only
# register pins that check_setup may list as unclocked.
proc spare_clock_pin {pin} {
  return [regexp {^spare_m\d+_dff/CLK$} $pin]
}
