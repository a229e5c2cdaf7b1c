# Estimate of a routed level's global route with another layer RC file
#
# Reads the global route database with both corners, sources the layer RC
# file TABLE and writes the estimate of each corner, as the flow's global
# route session writes its own (flow/scripts/post_global_route.tcl), with
# the usage table USAGE_TABLE where one is given (flow/scripts/usage_rc.tcl).
# The routes are those that the database keeps. Used by
# rc-table-trial-LEVEL, never by the flow.

define_corners slow fast
foreach lib $::env(TABLE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TABLE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TABLE_ODB)
source $::env(TABLE)
if { [info exists ::env(USAGE_TABLE)] && $::env(USAGE_TABLE) != "" } {
  source $::env(FLOW_DIR)/scripts/usage_rc.tcl
  usage_rc_estimate $::env(USAGE_TABLE) $::env(TABLE) [file rootname $::env(TABLE_SPEF)] ""
} else {
  estimate_parasitics -global_routing -spef_file $::env(TABLE_SPEF)
}
foreach corner {slow fast} {
  set path [string map [list .spef _$corner.spef] $::env(TABLE_SPEF)]
  if { ![file exists $path] } {
    error "estimate_table: no estimate written for $corner at $path"
  }
}
puts "estimate_table: estimate of $::env(TABLE_ODB) with $::env(TABLE) written"
