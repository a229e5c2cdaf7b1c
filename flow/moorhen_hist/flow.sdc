# Top flow constraints

source $::env(FLOW_DIR)/scripts/flow_constraints.tcl

# Time each reset port's test bypass at the shift period, as the shift mode
# does. The flow frees scan_mode, which opens the bypass, and setup repair
# stopped on that test path under the functional bound.
foreach {port sync} {pix_rst_n u_pix_reset_sync mcu_rst_n u_mcu_reset_sync} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports $port]
  set_max_delay 7.272 -ignore_clock_latency -from [get_ports $port] \
    -to [get_pins $sync/u_port_sync/*/RESET_B]
}
