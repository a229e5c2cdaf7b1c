# Timing ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires for each corner, scaled from the kit's single
# nominal model as sign-off scales it
define_process_corner -ext_model_index 0 X
foreach {corner scale} $::env(ECO_RC_SCALES) {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $::env(RESULTS_DIR)/eco_$corner.spef
}
foreach {corner scale} $::env(ECO_RC_SCALES) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Keep the placement and note each cell's master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Resize and swap on the failing paths only, with no new cell, so that the
# placement moves little and only the touched nets are routed again
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Destroy the wires of every net on a changed or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
    lappend touched $inst
  }
}
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
}

# Destroy as well the wires of every net that joins a tile pin or a port.
# The router reads their off-grid jogs at the pin as non-orthogonal wires
# (DRT-1010) and stops, so those nets are routed again from their guides.
set edge_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [lsearch -exact $nets $net] >= 0 } {
    continue
  }
  set at_edge [expr { [llength [$net getBTerms]] > 0 }]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set at_edge 1
    }
  }
  if { $at_edge } {
    lappend nets $net
    incr edge_nets
  }
}
puts "eco: $edge_nets nets at tile pins and ports routed again"
foreach net $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] cells changed, [llength $nets] nets to route again"
global_route -end_incremental

# Route the touched nets and fill the rows again
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
