# Endpoint slacks of one stage and corner

set_thread_count $::env(MARGIN_THREADS)
set check $::env(MARGIN_CHECK)
set source $::env(MARGIN_PARASITICS)
puts "margin_table: $check slacks of $::env(MARGIN_ODB) with $source parasitics"

# Read one corner only, since OpenSTA mixes corners in a session that
# holds several
foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(MARGIN_ODB)

# Estimate from the global route guides, or read the extracted SPEF
proc load_parasitics { source } {
  if { $source == "estimated" } {
    estimate_parasitics -global_routing
  } else {
    read_spef $::env(MARGIN_SPEF)
  }
}

# Take the flow's layer RC for the estimate
if { $source == "estimated" } {
  if { ![grt::have_routes] } {
    error "margin_table: $::env(MARGIN_ODB) holds no global route guides"
  }
  source $::env(MARGIN_LAYER_RC)
} elseif { $source != "extracted" } {
  error "margin_table: unknown parasitics source $source"
}
load_parasitics $source

# Read the constraints with the tree built, then load the parasitics
# again. The port budgets pick their reference register from the timing
# at read time, and a load set after the parasitics is timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
load_parasitics $source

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
