set constraints [file dirname [info script]]
set clk_period 6.6667
set pclk_period 20.0
source [file join $constraints clocks.sdc]

# Functional mode without the port environment: the chip's timing views bring their own drivers and
# loads, and a driving cell here would be counted into every arc of the block's timing view.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints ram_test.sdc]
