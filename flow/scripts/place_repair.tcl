# Setup repair at placement

source $::env(FLOW_DIR)/scripts/rebuffer_chains.tcl

# Buffer every wire longer than MAX_WIRE_UM. A one-drive gate 400 to 600 um
# from the register it feeds stays within the slew limit, but sign-off's
# extracted slow corner then reads up to 1.3 ns on that one wire.
log_cmd repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)

# Repair setup on ideal clocks with the placement margin, so that the
# tree starts from paths that have room for its skew
set margin [list -setup_margin $::env(SETUP_MARGIN_PLACE) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp]
log_cmd repair_timing -setup {*}$margin

# Remove rebuffer chains and repair again without the buffer move
remove_rebuffer_chains
log_cmd repair_timing -setup {*}$margin -sequence $::env(SETUP_SEQUENCE_NO_BUFFER)
report_worst_slack -max
report_tns

# Connect the supply pins of the cells that repair added
global_connect
