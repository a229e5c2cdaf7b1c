# hist_tile functional mode

# Pixel clock
create_clock -name pix_clk -period 7.272 [get_ports pix_clk]
set_clock_uncertainty -setup 0.2 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# Scan shift and test mode are off in functional operation, so the scan muxes
# and the clock gates' test enables are held at 0. scan_mode has no load in
# the tile and is held with it.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival pix_clk]

# Budgets of the hop to and from the top
# Inputs come from the top's broadcast copy and reset synchroniser, and
# outputs go to top registers, each about 500 um from the tile's edge
# registers. The top's share of that hop (its flop, 500 um of buffered wire
# and the skew of the root-gated tile clock) is about 1.6 ns at slow, so both
# sides get 3.2 ns (44% of the period), which leaves the tile 3.9 ns between
# its pins and edge registers. The minimum of 0 ns takes no hold credit from
# the top.
set inputs [get_ports {pix_rst_n stream_* cfg_* read_valid read_addr*}]
set_input_delay {*}$pixel -max 3.2 $inputs
set_input_delay {*}$pixel -min 0.0 $inputs

set outputs [get_ports {read_data* status_*}]
set_output_delay {*}$pixel -max 3.2 $outputs
set_output_delay {*}$pixel -min 0.0 $outputs

# Scan pins
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$pixel -max [expr {0.25 * 7.272}] $scan_inputs
set_input_delay {*}$pixel -min 0.0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$pixel -max [expr {0.25 * 7.272}] $scan_outputs
set_output_delay {*}$pixel -min 0.0 $scan_outputs
