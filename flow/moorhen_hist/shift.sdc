# Moorhen-HIST scan shift mode

# Pixel clock at the tester's 25 MHz
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.2 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# Microcontroller clock at the tester's 25 MHz
create_clock -name mcu_clk -period 40.0 [get_ports mcu_clk]
set_clock_uncertainty -setup 0.6 [get_clocks mcu_clk]
set_clock_uncertainty -hold 0.05 [get_clocks mcu_clk]

# Shift mode holds scan_en and scan_mode at 1, so every flip-flop takes its
# scan input, every clock gate is open and both resets come from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {mcu_req_ready mcu_rsp_valid mcu_rsp_data* mcu_rsp_error mcu_irq}]
set_load 0.010 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival pix_clk]
set mcu [at_mean_arrival mcu_clk]
set tester [expr {0.25 * 40.0}]

# Reset ports, timed only by their bounds below
set_input_delay {*}$pixel 0.0 [get_ports pix_rst_n]
set_input_delay {*}$mcu 0.0 [get_ports mcu_rst_n]

# Pixel clock pins: stream, packets and chains 0 to 9
set pixel_inputs [get_ports {pix_valid pix_sof pix_eol pix_eof pix_data0* pix_data1* pkt_*
                             scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$pixel -max $tester $pixel_inputs
set_input_delay {*}$pixel -min 0.0 $pixel_inputs

set pixel_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$pixel -max $tester $pixel_outputs
set_output_delay {*}$pixel -min 0.0 $pixel_outputs

# Microcontroller clock pins: read channel, interrupt and chain 10
set mcu_inputs [get_ports {mcu_req_valid mcu_req_addr* mcu_rsp_ready scan_in[10]}]
set_input_delay {*}$mcu -max $tester $mcu_inputs
set_input_delay {*}$mcu -min 0.0 $mcu_inputs

set mcu_outputs [get_ports {mcu_req_ready mcu_rsp_valid mcu_rsp_data* mcu_rsp_error mcu_irq scan_out[10]}]
set_output_delay {*}$mcu -max $tester $mcu_outputs
set_output_delay {*}$mcu -min 0.0 $mcu_outputs

# Asynchronous resets
# In shift mode the test bypass of u_pix_reset_sync takes pix_rst_n straight
# to the flip-flops of the pixel domain, the tiles included, and to
# u_other_sync of the other domain. The tester holds it steady while it
# shifts, so bound the port to one shift period with no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]

# mcu_rst_n passes the bypass of u_mcu_reset_sync in the same way, with the
# same bound and no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports mcu_rst_n]
set_false_path -hold -from [get_ports mcu_rst_n]

# Microcontroller to pixel clock
# The request level enters u_request_sync of the read router. Bound the path
# to one pixel period and leave hold to the synchroniser.
set_max_delay 7.272 -ignore_clock_latency -from [get_cells {u_read_channel/request$*}] -to [get_clocks pix_clk]
set_false_path -hold -from [get_cells {u_read_channel/request$*}] -to [get_clocks pix_clk]

# The request address is held from acceptance until the request ends, and the
# read router takes it only after u_request_sync has seen the level. Bound it
# like the level so that it settles before the level arrives.
set_max_delay 7.272 -ignore_clock_latency -from [get_cells {u_read_channel/request_addr*}] -to [get_clocks pix_clk]
set_false_path -hold -from [get_cells {u_read_channel/request_addr*}] -to [get_clocks pix_clk]

# The interrupt acknowledge level enters u_irq_ack_sync of the status unit.
# Bound it to one pixel period with no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_cells {u_read_channel/irq_ack$*}] -to [get_clocks pix_clk]
set_false_path -hold -from [get_cells {u_read_channel/irq_ack$*}] -to [get_clocks pix_clk]

# Pixel to microcontroller clock
# The response level enters u_ack_sync of the read channel. Bound it to one
# pixel period with no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_cells {u_read_router/response$*}] -to [get_clocks mcu_clk]
set_false_path -hold -from [get_cells {u_read_router/response$*}] -to [get_clocks mcu_clk]

# The response data and error flag are held from before the response level
# rises until the request ends, and the read channel takes them only after
# u_ack_sync has seen the level. Bound them like the level.
set_max_delay 7.272 -ignore_clock_latency -from [get_cells {u_read_router/response_data* u_read_router/response_error*}] -to [get_clocks mcu_clk]
set_false_path -hold -from [get_cells {u_read_router/response_data* u_read_router/response_error*}] -to [get_clocks mcu_clk]

# The pixel side's ready level enters u_ready_sync of the read channel.
# Bound it to one pixel period with no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_cells {u_status/pixel_ready$*}] -to [get_clocks mcu_clk]
set_false_path -hold -from [get_cells {u_status/pixel_ready$*}] -to [get_clocks mcu_clk]

# The swap event level enters u_irq_sync of the read channel. Bound it to one
# pixel period with no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_cells {u_status/irq_request$*}] -to [get_clocks mcu_clk]
set_false_path -hold -from [get_cells {u_status/irq_request$*}] -to [get_clocks mcu_clk]
