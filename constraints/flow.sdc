set constraints [file dirname [info script]]
set clk_period 6.6667
set pclk_period 20.0
source [file join $constraints clocks.sdc]

# scan_en and test_mode stay free here, so that layout repairs the shift and reset-bypass paths at the functional clocks.
source [file join $constraints ports.sdc]

# scan_en reaches scan_out only through the gate that holds scan_out low outside shift. Both sign-off
# modes hold scan_en constant, so this path exists in neither; here it would only be timed against
# pclk through the whole scan_en tree.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

source [file join $constraints ram_test.sdc]
