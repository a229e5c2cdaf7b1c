# Timing ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set step $::env(ECO_STEP)

# Extract the routed wires for each corner, scaled from the kit's single
# nominal model as sign-off scales it
define_process_corner -ext_model_index 0 X
if { $step == "check" } {
  foreach {corner scale} $::env(ECO_RC_SCALES) {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/eco_$corner.spef
  }
}
foreach {corner scale} $::env(ECO_RC_SCALES) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}

# Check the level, and leave the repair to a session of its own. The
# extraction reorders every wire in the database, and the router then reads
# a pin stub with a jog before it as one diagonal wire (DRT-1010).
if { $step == "check" } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_tns
  puts [format "eco: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
  set diodes 0
  if { [env_var_exists_and_non_empty ANTENNA_RULE_MARGIN] } {
    source $::env(FLOW_DIR)/scripts/antenna_rule.tcl
    set diodes [llength [antenna_rule_gates $::env(REPORTS_DIR)/eco_antenna_ratios.log \
      $::env(ANTENNA_RULE_MARGIN) $::env(ANTENNA_RULE_DIODE)]]
    puts "eco: $diodes gates need a diode by the antenna rule"
    # After three rounds the flow goes on, and the strict antenna deck
    # (check-antenna-strict) judges what is left
    if { $diodes > 0 && $::env(ECO_ROUND) > 3 } {
      puts "eco: $diodes gates still need a diode by the antenna rule after three rounds"
      set diodes 0
    }
  }
  file delete -force $::env(RESULTS_DIR)/6_eco_needed
  if { $setup < 0 || $hold < 0 || $diodes > 0 } {
    set needed [open $::env(RESULTS_DIR)/6_eco_needed w]
    puts $needed [format "setup %.3f hold %.3f diodes %d" $setup $hold $diodes]
    close $needed
    puts "eco: the level misses, so it is repaired"
  } else {
    if { [env_var_exists_and_non_empty ANTENNA_RULE_MARGIN] } {
      puts "eco: the level meets timing and the antenna rule"
    } else {
      puts "eco: the level meets timing; it takes no antenna rule"
    }
  }
  exit
}
if { $step != "repair" } {
  error "eco: unknown step $step"
}

report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place, the net on each of its pins, and each
# net's wires
proc cell_place { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc pin_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  return [$net getName]
}
remove_fillers
set cells [dict create]
set pins [dict create]
foreach inst [$block getInsts] {
  dict set cells $inst [cell_place $inst]
  foreach iterm [$inst getITerms] {
    dict set pins $iterm [pin_net $iterm]
  }
}
proc wire_shapes { net } {
  set wire [$net getWire]
  set shapes {}
  if { $wire == "NULL" } {
    return $shapes
  }
  for { set i 0 } { $i < [$wire length] } { incr i } {
    set opcode [expr { [$wire getOpcode $i] & 0x1f }]
    if { $opcode != 3 } {
      lappend shapes $opcode [$wire getData $i]
    }
  }
  return $shapes
}
set wires [dict create]
foreach net [$block getNets] {
  dict set wires $net [wire_shapes $net]
}

# Resize and swap on the failing paths only, with no new cell, and buffer
# the hold misses
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Put a diode at each gate that the set-up's antenna rule finds at risk on
# the routed wires. Detailed routing can take a route that global routing
# did not, as in R35, where a read router gate's Metal2 wire put it at
# 199.73 against 200 after routing.
if { [env_var_exists_and_non_empty ANTENNA_RULE_MARGIN] } {
  source $::env(FLOW_DIR)/scripts/antenna_rule.tcl
  set gates [antenna_rule_gates $::env(REPORTS_DIR)/eco_antenna_ratios_repair.log $::env(ANTENNA_RULE_MARGIN) \
    $::env(ANTENNA_RULE_DIODE)]
  puts "eco: [antenna_rule_add_diodes $gates $::env(ANTENNA_RULE_DIODE)] diodes added by the antenna rule"
}

# Lock every unchanged cell while the changed ones are legalized
set statuses {}
dict for {inst cell} $cells {
  if { [lindex $cell 0] eq [[$inst getMaster] getName] } {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Destroy the wires of every net on a changed, new or moved cell, and of
# both nets of a pin that changed net (a pin swap or a hold buffer)
set touched 0
set repinned 0
set names [dict create]
foreach inst [$block getInsts] {
  set changed [expr { ![dict exists $cells $inst] || [dict get $cells $inst] ne [cell_place $inst] }]
  incr touched $changed
  foreach iterm [$inst getITerms] {
    set name [pin_net $iterm]
    if { $changed } {
      dict set names $name 1
    } elseif { [dict exists $pins $iterm] && [dict get $pins $iterm] ne $name } {
      dict set names $name 1
      dict set names [dict get $pins $iterm] 1
      incr repinned
    }
  }
}
set nets [dict create]
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if { $name ne "" && $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set nets $net 1
  }
}
set signal_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    incr signal_nets
  }
}
dict for {net unused} $nets {
  puts "eco: route [$net getName] again"
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $touched cells changed, new or moved, and $repinned pins on another net"
puts "eco: [dict size $nets] of $signal_nets signal nets routed again"
global_route -end_incremental

# Take the clock tree's non-default rules off for the route, and put them
# back after it. Read back from the database, the tree's own wires break
# those rules (851 violations on an untouched tile), and the router then
# routes every clock net again.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}

# Route the touched nets, and repair antenna violations on them as the
# flow's route stage does
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
if { ![file exists $drc_report] } {
  error "eco: the router wrote no report of violations"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: $violations router violations"
if { $violations > 0 } {
  error "eco: the route ends with $violations violations"
}
if { $antennas > 0 } {
  error "eco: the route ends with antenna violations"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# Count the nets whose wires the router changed beyond the touched ones.
# The router writes the clock nets back without their rule opcodes, so
# those are left out of the comparison.
set disturbed 0
dict for {net shapes} $wires {
  if { ![dict exists $nets $net] && [wire_shapes $net] ne $shapes } {
    puts "eco: wires changed on [$net getName]"
    incr disturbed
  }
}
puts "eco: $disturbed untouched nets with changed wires"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
