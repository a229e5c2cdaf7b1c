# Top flow constraints

source $::env(FLOW_DIR)/scripts/flow_constraints.tcl

# Keep transitions within 0.75 ns, about a tenth of the clock period, so that
# repair sizes or buffers weak drivers on long spine nets. In the top of
# trial run R25 a sg13g2_nor3_1 drove the 63 fF enable net of a payload clock
# gate at 1.25 ns (u_packet_decoder/_2020_), and that one stage made 0.19 ns
# of its path's 0.33 ns difference between the global route estimate and the
# extraction; 170 driver pins of run R22 were over 0.6 ns. The mode
# constraints that sign-off reads keep the Liberty limits.
set_max_transition 0.75 [current_design]

# Time each reset port's test bypass at the shift period, as the shift mode
# does. The flow frees scan_mode, which opens the bypass, and setup repair
# stopped on that test path under the functional bound.
foreach {port sync} {pix_rst_n u_pix_reset_sync mcu_rst_n u_mcu_reset_sync} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports $port]
  set_max_delay 7.272 -ignore_clock_latency -from [get_ports $port] \
    -to [get_pins $sync/u_port_sync/*/RESET_B]
}
