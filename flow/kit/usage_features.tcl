# Features of the usage-aware estimate on a level's global route database
#
# Reads the global route database with both corners, sources the level's
# layer RC file, writes the estimate of each corner as estimate_parasitics
# gives it (ESTIMATE_SPEF, before any usage scaling) and each net's
# features (FEATURES) with a neutral table, so that
# flow/kit/measure_usage_rc.py can fit the coefficients to OpenRCX. Used by
# measure-usage-rc-top, never by the flow.

define_corners slow fast
foreach lib $::env(FEATURE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FEATURE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FEATURE_ODB)
source $::env(FEATURE_LAYER_RC)
source $::env(FLOW_DIR)/scripts/usage_rc.tcl
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
set table [dict create outside 1.0 usage 0.0 channel 1.0 stub 0.0 \
  usage_low $::env(USAGE_LOW) usage_high $::env(USAGE_HIGH) stub_high $::env(STUB_HIGH)]
usage_rc_write $::env(FEATURES) [usage_rc_factors $table $::env(FEATURE_LAYER_RC)]
puts "usage_features: features of $::env(FEATURE_ODB) written to $::env(FEATURES)"
