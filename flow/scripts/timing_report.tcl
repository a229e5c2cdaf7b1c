# Timing summary of a stage

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(REPORT_STAGE)
load_design $stem.odb $stem.sdc
if { [string index $stem 0] >= 4 } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
if { $stem == "5_1_grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set corner $::env(REPORT_CORNER)
set count $::env(REPORT_PATHS)
set out [open $::env(REPORT_FILE) w]

# Report totals over both corners first, since a later search frees the
# paths found before it
set tns [expr { 1e9 * [sta::total_negative_slack_cmd max] }]
set hold [expr { 1e9 * [sta::worst_slack_cmd min] }]
set paths [lrange [find_timing_paths -path_delay max -scenes $corner -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack] 0 [expr { $count - 1 }]]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach channel [list stdout $out] {
  puts $channel "stage $stem, corner $corner"
  puts $channel [format "worst setup slack %.3f ns" [get_property [lindex $paths 0] slack]]
  puts $channel [format "setup TNS %.3f ns" $tns]
  puts $channel [format "worst hold slack %.3f ns" $hold]
}

# List them with the cells between their ends
set rank 0
foreach path $paths {
  incr rank
  set pins [lreverse [[$path path] pins]]

  # Skip the clock network up to the launching register or macro
  set start [get_full_name [lindex $pins 0]]
  if { $start in $clock_ports } {
    set pins [lrange $pins 1 end]
    while { [llength $pins] > 0 } {
      set cell [[[lindex $pins 0] instance] liberty_cell]
      if { $cell == "NULL" || !([get_property $cell is_buffer] || [get_property $cell is_inverter]
                                || [$cell find_liberty_port GCLK] != "NULL") } {
        break
      }
      set pins [lrange $pins 1 end]
    }
    set start [get_full_name [[lindex $pins 0] instance]]
  }

  set cells {}
  set previous ""
  foreach pin $pins {
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [$pin instance]
    if { $inst != $previous } {
      lappend cells [[$inst cell] name]
      set previous $inst
    }
  }
  set end [get_full_name [lindex $pins end]]
  foreach channel [list stdout $out] {
    puts $channel [format "%2d %7.3f %s -> %s" $rank [get_property $path slack] $start $end]
    puts $channel "   [llength $cells] cells: [join $cells { }]"
  }
}

# Keep the full reports of the worst paths
puts $out ""
close $out
report_checks -path_delay max -scenes $corner -group_path_count $count -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded >> $::env(REPORT_FILE)
