# Endpoint slacks of one stage and corner

set_thread_count $::env(MARGIN_THREADS)
set check $::env(MARGIN_CHECK)
puts "margin_table: $check slacks of $::env(MARGIN_ODB) with $::env(MARGIN_SPEF) and $::env(MARGIN_SDC)"

# Read one corner only, since OpenSTA mixes corners in a session that
# holds several
foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(MARGIN_ODB)

# Read the constraints of the mode with the tree built, then the
# parasitics: the flow's own estimate after global routing, or the
# extraction of the final layout scaled to the corner. The port budgets pick
# their reference register from the timing at read time, so the parasitics
# are read again after them.
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MARGIN_SPEF)

# Pick the late or the early checks
if { $check == "setup" } {
  set property slack_max
  report_worst_slack -max
} elseif { $check == "hold" } {
  set property slack_min
  report_worst_slack -min
} else {
  error "margin_table: unknown check $check"
}

# Write the worst slack of every constrained endpoint in ns
set handle [open $::env(MARGIN_SLACKS) w]
puts $handle "endpoint\tslack_ns"
set written 0
set unconstrained 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin $property]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
    incr unconstrained
    continue
  }
  puts $handle "[get_full_name $pin]\t[format %.6f $slack]"
  incr written
}
close $handle
puts "margin_table: $written endpoints written to $::env(MARGIN_SLACKS), $unconstrained without a $check check"
if { $written == 0 } {
  error "margin_table: no constrained endpoint"
}
