# The grade below release 1.5: functional mode at 128 MHz, for the slack check that backs it
set constraints [file dirname [info script]]
set clk_period 7.8125
set pclk_period 20.0
source [file join $constraints clocks.sdc]

# Functional mode: shift off, and every internal reset comes from its synchronizer
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints ports.sdc]

source [file join $constraints ram_test.sdc]
