# Parasitics correlation of a routed level

set_thread_count $::env(CORRELATION_THREADS)
set source $::env(CORRELATION_PARASITICS)
puts "rc_correlation: $source parasitics of $::env(CORRELATION_ODB)"

# Read the slow corner and the database
foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}
read_db $::env(CORRELATION_ODB)

# Extract the routed level with the kit's nominal rules, write the nominal
# parasitics with the routed lengths, then the corner as sign-off scales
# it. The estimate is the flow's own, written in its global route session.
if { $source == "extracted" } {
  puts "rc_correlation: OpenRCX rules $::env(CORRELATION_RULES)"
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $::env(CORRELATION_LENGTHS)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CORRELATION_RULES)
  write_spef $::env(CORRELATION_NOMINAL_SPEF)
  foreach {corner scale} $::env(CORRELATION_SCALES) {
    extract_parasitics -ext_model_file $::env(CORRELATION_RULES)
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef [string map [list CORNER $corner] $::env(CORRELATION_SPEF)]
  }
  set spef [string map [list CORNER slow] $::env(CORRELATION_SPEF)]
} elseif { $source == "estimated" } {
  set spef $::env(CORRELATION_SPEF)
} else {
  error "rc_correlation: unknown parasitics source $source"
}
puts "rc_correlation: parasitics from $spef"

# Read the constraints with the tree built, then the parasitics. The port
# budgets pick their reference register from the timing at read time, so
# the parasitics are read again after them.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max

# Find the launching clock pin of a path, or its input port
proc launch_pin { start } {
  if { [$start is_top_level_port] } {
    return $start
  }
  set cell [$start instance]
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin is_register_clock] } {
      return $pin
    }
  }
  error "rc_correlation: no clock pin at [get_full_name $cell]"
}

# Find a pin or port by its exact name, since the names hold brackets
proc exact_pin { name } {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    error "rc_correlation: no pin $name"
  }
  return $pin
}

# Keep what is needed of a path at once, because a later search frees it
proc path_record { end } {
  set start [[[$end path] start_path] pin]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  return [list [$end check_role] $start [$end pin] $arrival [get_property $end slack]]
}

# List the worst late paths, or time again the paths of the reference run
set count $::env(CORRELATION_PATH_COUNT)
set records {}
if { [info exists ::env(CORRELATION_PATHS_IN)] && $::env(CORRELATION_PATHS_IN) != "" } {
  set handle [open $::env(CORRELATION_PATHS_IN)]
  gets $handle
  set wanted {}
  while { [gets $handle line] >= 0 } {
    lassign [split $line \t] rank role launch endpoint
    lappend wanted $launch $endpoint
  }
  close $handle
  foreach {launch endpoint} $wanted {
    set found [find_timing_paths -path_delay max -from [exact_pin $launch] \
      -to [exact_pin $endpoint] -group_path_count 1]
    if { [llength $found] != 1 } {
      error "rc_correlation: no path from $launch to $endpoint"
    }
    lappend records [path_record [lindex $found 0]]
  }
} else {
  set found [find_timing_paths -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $found 0 [expr { $count - 1 }]] {
    lappend records [path_record $end]
  }
}
if { [llength $records] < $count } {
  error "rc_correlation: [llength $records] paths found, $count wanted"
}

# Write each path with its launch, its data arrival and its slack in ns
set handle [open $::env(CORRELATION_PATHS) w]
puts $handle [join {rank role launch endpoint launch_ns arrival_ns data_path_ns slack_ns} \t]
set rank 0
foreach record $records {
  lassign $record role start endpoint arrival slack
  incr rank
  set launch [launch_pin $start]
  set launch_time [get_property $launch arrival_max_rise]
  puts $handle [join [list $rank $role [get_full_name $launch] [get_full_name $endpoint] \
    [format %.6f $launch_time] [format %.6f $arrival] [format %.6f [expr { $arrival - $launch_time }]] \
    [format %.6f $slack]] \t]
}
close $handle
puts "rc_correlation: $rank paths written to $::env(CORRELATION_PATHS)"
