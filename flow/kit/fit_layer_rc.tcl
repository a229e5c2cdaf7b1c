# Layer parts of the global route estimate

set_thread_count $::env(FIT_THREADS)
foreach lib $::env(FIT_LIBS) {
  read_liberty $lib
}
read_db $::env(FIT_ODB)
if { ![grt::have_routes] } {
  error "fit_layer_rc: $::env(FIT_ODB) holds no global route guides"
}

# Record the base values while the base file sets them
rename set_layer_rc set_layer_rc_base
set layers {}
set vias {}
proc set_layer_rc { args } {
  global layers vias base
  array set option $args
  if { [info exists option(-layer)] } {
    lappend layers $option(-layer)
    set base($option(-layer)) [list $option(-resistance) $option(-capacitance)]
  } elseif { [info exists option(-via)] } {
    lappend vias $option(-via)
    set base($option(-via)) $option(-resistance)
  } else {
    error "fit_layer_rc: unread set_layer_rc $args"
  }
  set_layer_rc_base {*}$args
}
source $::env(FIT_BASE_RC)
rename set_layer_rc ""
rename set_layer_rc_base set_layer_rc
puts "fit_layer_rc: layers $layers, vias $vias"

# Keep one layer or via at its base values and every other a millionth
# of its own. The estimate is linear in these values, so the SPEF then
# holds that part of each net alone.
proc keep_part { part } {
  global layers vias base
  set small 1e-6
  foreach layer $layers {
    lassign $base($layer) resistance capacitance
    set scale [expr { $layer == $part ? 1.0 : $small }]
    set_layer_rc -layer $layer -resistance [expr { $scale * $resistance }] \
      -capacitance [expr { $scale * $capacitance }]
  }
  foreach via $vias {
    set scale [expr { $via == $part ? 1.0 : $small }]
    set_layer_rc -via $via -resistance [expr { $scale * $base($via) }]
  }
}

# Write the whole estimate, then each part
estimate_parasitics -global_routing -spef_file $::env(FIT_OUT)/whole.spef
puts "fit_layer_rc: whole estimate written"
foreach part [concat $layers $vias] {
  keep_part $part
  estimate_parasitics -global_routing -spef_file $::env(FIT_OUT)/part_$part.spef
  puts "fit_layer_rc: $part part written"
}
