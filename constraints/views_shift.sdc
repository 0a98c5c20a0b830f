set constraints [file dirname [info script]]
set clk_period 40.0
set pclk_period 40.0
source [file join $constraints clocks.sdc]

# Shift mode without the port environment, as in views.sdc. scan_en stays free, because a case value takes every
# arc off the pin: the views then carry its setup and hold, and the chip's own case value on scan_en removes them
# again in its shift timing.
set_case_analysis 1 [get_ports test_mode]
