# Scan flip-flops

# Swap every flop for its scan twin now, because scan_replace fails on
# this kit once the power grid is built
scan_replace

# Count scan flops and fail on any plain flop left
set scan_flops 0
set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" } {
    incr scan_flops
  } elseif { [$master isSequential] && [$master findMTerm D] != "NULL" } {
    lappend plain_flops [$inst getName]
  }
}
puts "scan_replace: $scan_flops scan flops"
if { [llength $plain_flops] > 0 } {
  error "scan_replace: [llength $plain_flops] flops without a scan twin, first [lindex $plain_flops 0]"
}

# Pass the original constraints on to the next stage. scan_replace drops
# the instances that the exceptions hold, so write_sdc would give each a
# bare -from, while the original names the flops by pattern and still
# matches after the swap.
proc orfs_write_sdc { output_file } {
  puts "scan_replace: writing $output_file from $::env(FLOW_SDC)"
  file copy -force $::env(FLOW_SDC) $output_file
}
