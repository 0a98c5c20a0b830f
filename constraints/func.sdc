set constraints [file dirname [info script]]
set clk_period 6.6667
set pclk_period 20.0
source [file join $constraints clocks.sdc]

# Functional mode: shift off, and every internal reset comes from its synchronizer
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints ports.sdc]

source [file join $constraints ram_test.sdc]
