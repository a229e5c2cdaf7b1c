# Estimate of the global route

# Write the estimated parasitics of each corner and each net's estimated
# length by layer, from the routes of this session. The correlation and
# margin checks read these, so that they judge the estimate that the
# repair used.
source $::env(FLOW_DIR)/scripts/estimate_lengths.tcl
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
write_estimate_lengths $::env(RESULTS_DIR)/5_1_grt_lengths.tsv {Metal1 Metal2 Metal3 Metal4 Metal5} \
  $::env(LAYER_PARASITICS_FILE)
