# Estimate of the global route

# A level with a usage table takes the usage-aware estimate
# (flow/scripts/usage_rc.tcl) for the repair below and for the estimate
# that the stage writes, and annotates it from BASE_CORNER.spef; a level
# without one takes estimate_parasitics as it stands, and writes those
# files only where WRITE is set.
proc flow_estimate { base features write } {
  if { [env_var_exists_and_non_empty USAGE_RC_TABLE] } {
    usage_rc_estimate $::env(USAGE_RC_TABLE) $::env(LAYER_PARASITICS_FILE) $base $features
  } elseif { $write } {
    estimate_parasitics -global_routing -spef_file $base.spef
  } else {
    estimate_parasitics -global_routing
  }
}
if { [env_var_exists_and_non_empty USAGE_RC_TABLE] } {
  source $::env(FLOW_DIR)/scripts/usage_rc.tcl
}

# Repair timing once more at the end of the stage. The stage repairs before
# its last incremental routes and its antenna repair, and on the top of run
# R17 a commit path of the packet decoder went from no setup violation at
# that repair to -1.12 ns at the stage's end, which two upsizes fix.
flow_estimate $::env(RESULTS_DIR)/5_1_grt_repair "" 0
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair antennas again with a ratio margin of 20%. The stage's own repair
# takes the limit as it stands, and in R29 the kit's antenna deck in its
# strict form (check-antenna-strict) read 200.5 against 200 on a net
# whose gates reached their driver only by a Metal5 hop; the two counts
# differ in gate area and in the routes that detailed routing takes.
repair_antennas -ratio_margin 20 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log

# Write the estimated parasitics of each corner (5_1_grt_CORNER.spef) and,
# with a usage table, each net's features and factor (5_1_grt_usage.tsv),
# from the routes of this session. The correlation and margin checks read
# these, so that they judge the estimate that the repair used.
flow_estimate $::env(RESULTS_DIR)/5_1_grt $::env(RESULTS_DIR)/5_1_grt_usage.tsv 1
report_worst_slack -max
report_worst_slack -min
puts "post_global_route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load\
  and [sta::max_fanout_violation_count] fanout violations at the stage's end"

# Each net's estimated length by layer, as estimate_parasitics counts it
source $::env(FLOW_DIR)/scripts/estimate_lengths.tcl
write_estimate_lengths $::env(RESULTS_DIR)/5_1_grt_lengths.tsv {Metal1 Metal2 Metal3 Metal4 Metal5} \
  $::env(LAYER_PARASITICS_FILE)
