set constraints [file dirname [info script]]
set clk_period 7.8125
set pclk_period 20.0
source [file join $constraints clocks.sdc]

# scan_en and test_mode stay free here, so that layout repairs the shift and reset-bypass paths at the functional clocks.
source [file join $constraints ports.sdc]
