set constraints [file dirname [info script]]
set clk_period 40.0
set pclk_period 40.0
source [file join $constraints clocks.sdc]

# Shift mode: every scan flop takes its chain input and the reset pins drive the clears directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints ports.sdc]
