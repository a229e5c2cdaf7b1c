# Timing views of a hardened block

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
load_design $stem.odb $stem.sdc

# Read the constraints with the tree built and the stage's parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if { $stem == "6_final" } {
  # Extract the routed wires and scale them to this corner as sign-off
  # does. The final report's SPEF is nominal, and a slow view written from
  # it clocked the tile's reset paths 12 ps early against flat timing.
  # The timer sees the scaled values only once they are read back from a
  # SPEF: a view written straight after adjust_rc lost the wire delays, and
  # its clock tree path came out 0.47 ns short.
  set scale [dict get $::env(VIEW_RC_SCALES) $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_view_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Drop the input drivers, which write_timing_model counts into every arc,
# and the source latency, which the top brings itself
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# Write this corner's Liberty and the abstract
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "block_views: $::env(DESIGN_NAME) $corner from $stem"
