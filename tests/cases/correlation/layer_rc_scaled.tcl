# Flow layer RC with every layer capacitance 1.5 times too high

# Scale the capacitance of each set_layer_rc while the flow's file is read
rename set_layer_rc set_layer_rc_unscaled
proc set_layer_rc { args } {
  set index [lsearch -exact $args -capacitance]
  if { $index >= 0 } {
    incr index
    lset args $index [expr { 1.5 * [lindex $args $index] }]
  }
  set_layer_rc_unscaled {*}$args
}
source $::env(CORRELATION_BASE_RC)

# Restore the command
rename set_layer_rc ""
rename set_layer_rc_unscaled set_layer_rc
puts "layer_rc_scaled: layer capacitances of $::env(CORRELATION_BASE_RC) scaled by 1.5"
