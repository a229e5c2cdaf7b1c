# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set block $::env(FLAT_BLOCK)
set result [open $::env(FLAT_RESULT) w]
puts "flat_timing: $::env(FLAT_TOP) over $block, corner $corner, mode $mode"

proc record {args} {
  puts $::result [join $args " "]
  puts "flat_timing: [join $args " "]"
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc level_of {name} {
  if { [regexp {^([^/]+)/} $name -> instance] && $instance in $::instances } {
    return $instance
  }
  return top
}

# Read the cells and SRAMs of the corner
define_corners $corner
foreach library $::env(FLAT_LIBERTY) {
  read_liberty -corner $corner $library
}

# Link the top over the block netlist
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
set instances {}
foreach instance [get_cells -filter "ref_name == $block" *] {
  lappend instances [get_full_name $instance]
}
if { ![llength $instances] } {
  error "flat_timing: $::env(FLAT_TOP) holds no instance of $block"
}
record instances {*}$instances

# Annotate the top and every copy of the block
# A level given as none stays without parasitics, which serves only while
# its layout is not routed.
if { $::env(FLAT_TOP_SPEF) ne "none" } {
  read_spef $::env(FLAT_TOP_SPEF)
}
record parasitics top [file tail $::env(FLAT_TOP_SPEF)]
if { $::env(FLAT_BLOCK_SPEF) ne "none" } {
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}
record parasitics $block [file tail $::env(FLAT_BLOCK_SPEF)]

# Read the mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
record sdc [file tail $::env(FLAT_SDC)]

# Count drivers with loads but no parasitics, level by level
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing [dict create top 0]
foreach instance $instances {
  dict set missing $instance 0
}
foreach line [split $text "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || [$pin net] eq "NULL" } {
    continue
  }
  set loads [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]
  if { ![llength $loads] } {
    continue
  }
  dict incr missing [level_of [get_full_name $pin]]
}
dict for {level count} $missing {
  record unannotated $level $count
}

# Report the totals between registers and macros
# Port budgets count from the mean clock arrival at the registers. In this
# session that mean takes in the tiles' registers, about 0.25 ns earlier
# than the top's own, so the ports are judged by the top's sign-off and
# only reported here.
proc worst_and_total { delay from to } {
  # Path slacks come in ns, the session's unit
  set paths [find_timing_paths -path_delay $delay -from $from -to $to -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst 1e30
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr { min($worst, $slack) }]
    set total [expr { $total + $slack }]
  }
  if { $worst == 1e30 } {
    set path [lindex [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 \
      -sort_by_slack] 0]
    set worst [expr { $path eq "" ? 1e30 : [get_property $path slack] }]
  }
  return [list $worst $total]
}
set registers [all_registers]
lassign [worst_and_total max $registers $registers] worst total
record setup_wns [format %.3f $worst]
record setup_tns [format %.3f $total]
lassign [worst_and_total min $registers $registers] worst total
record hold_wns [format %.3f $worst]
record hold_tns [format %.3f $total]
foreach {check delay} {setup max hold min} {
  set inputs [lindex [worst_and_total $delay [all_inputs] [all_registers]] 0]
  set outputs [lindex [worst_and_total $delay [all_registers] [all_outputs]] 0]
  record port_$check [format %.3f [expr { min($inputs, $outputs) }]]
}

# List the worst paths across a block boundary
set boundary [get_pins [lmap instance $instances { string cat $instance /* }]]
set count $::env(FLAT_PATHS)
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach path [lrange $paths 0 [expr { $count - 1 }]] {
    incr rank
    set ends {}
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      lappend ends [level_of [get_full_name $end]] [get_full_name $end]
    }
    lassign $ends from start to end
    record crossing $check $rank [format %.3f [get_property $path slack]] $from $to $start $end
  }
}

# Compare the clock arrival at the registers of each level
# The late arrival of the rising edge is taken at every register clock pin,
# and SRAM clock pins are kept apart from the flip-flops.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set level [level_of [get_full_name $pin]]
    set kind flop
    if { [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] } {
      set kind sram
    }
    dict lappend arrivals "$level $kind" [get_property $pin arrival_max_rise]
  }
  dict for {key values} $arrivals {
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    record arrival $name {*}$key [llength $values] [format %.3f [tcl::mathfunc::min {*}$values]] \
      [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$values]]
  }
}

# Report the full worst paths to the log
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3

record done
close $result
