# Wire length by layer of the global route estimate

# Probe each layer in turn with a unit capacitance and the others at zero,
# so that each net's estimated wire capacitance gives its length on that
# layer as estimate_parasitics -global_routing counts it, pin stubs
# included. Then restore the layer RC of the flow.
proc write_estimate_lengths { path layers layer_rc } {
  set scene [sta::cmd_scene]
  set corners {}
  foreach corner {slow typ fast} {
    if { [sta::find_scene $corner] != "NULL" } {
      lappend corners $corner
    }
  }
  if { $corners != {} } {
    set scene [sta::find_scene [lindex $corners 0]]
  }
  set nets [get_nets *]
  set lengths [dict create]
  foreach probe $layers {
    foreach layer $layers {
      set capacitance [expr { $layer == $probe ? 1e-6 : 0.0 }]
      set_layer_rc -layer $layer -resistance 1e-6 -capacitance $capacitance
      foreach corner $corners {
        set_layer_rc -corner $corner -layer $layer -resistance 1e-6 -capacitance $capacitance
      }
    }
    estimate_parasitics -global_routing
    foreach net $nets {
      dict lappend lengths [get_full_name $net] [expr { [$net wire_capacitance $scene max] * 1e18 }]
    }
  }
  source $layer_rc
  estimate_parasitics -global_routing

  set handle [open $path w]
  puts $handle [join [concat net pins $layers] \t]
  foreach net $nets {
    set name [get_full_name $net]
    set row [list $name [llength [get_pins -of_objects $net]]]
    foreach length [dict get $lengths $name] {
      lappend row [format %.3f $length]
    }
    puts $handle [join $row \t]
  }
  close $handle
  puts "estimate_lengths: [llength $nets] nets written to $path"
}
