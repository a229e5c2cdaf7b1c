# Flow constraints

# Read the functional constraints of the level
source $::env(MODE_SDC)

# Free the scan enable and the test mode, which the functional mode holds
# at 0. Held, the scan enable net stays unbuffered (66 ns of slew at 2,000
# flops) and the shift paths get no hold repair. Sign-off times each mode
# with its own constraints.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Leave setup from these pins to the shift mode. Their functional input
# delay counts from the pixel clock, which would time them against
# microcontroller flops as well.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
