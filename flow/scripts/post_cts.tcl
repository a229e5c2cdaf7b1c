# Timing repair after the clock tree

# Read the constraints again with the tree built, so that port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs ahead of their bank registers, which gives the read path
# that lead and eases hold at the SRAM inputs
if { [env_var_exists_and_non_empty SRAM_CLOCK_LEAD_NS] } {
  source $::env(FLOW_DIR)/scripts/early_clock.tcl
  advance_macro_clocks $::env(SRAM_NAME) {A_CLK B_CLK} [expr { $::env(SRAM_CLOCK_LEAD_NS) * 1e-9 }]
  estimate_parasitics -placement
}

# Repair setup with the margin of this stage, remove rebuffer chains and
# repair again without the buffer move
source $::env(FLOW_DIR)/scripts/rebuffer_chains.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_CTS)
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_MARGIN_CTS)
repair_timing_helper -setup
remove_rebuffer_chains
repair_timing_helper -setup -sequence $::env(SETUP_SEQUENCE_NO_BUFFER)

# Repair hold with the hold buffers only
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if { [get_property $cell is_buffer] && [lsearch -exact $::env(HOLD_BUF_LIST) $name] < 0
       && ![get_property $cell dont_use] } {
    lappend barred $cell
  }
}
set_dont_use $barred
repair_timing_helper -hold
unset_dont_use $barred

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Connect the supply pins of the cells that repair added
global_connect
