# hist_tile scan shift mode

# Pixel clock at the tester's 25 MHz
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.2 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# Shift mode holds scan_en and scan_mode at 1, so every flip-flop takes its
# scan input and every clock gate is open. scan_mode has no load in the tile
# and is held with it.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Tester budgets of 25% of the period on every pin
set tester [expr {0.25 * 40.0}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$pixel -max $tester $inputs
set_input_delay {*}$pixel -min 0.0 $inputs

set_output_delay {*}$pixel -max $tester [all_outputs]
set_output_delay {*}$pixel -min 0.0 [all_outputs]
