# RAM SELF-TEST ENABLE
# A_BIST_EN has no check in the RAM's Liberty. It selects the port whose enables the RAM samples, so it is checked
# against its own RAM's clock pin with the largest setup and hold of those enables in the slow Liberty. A data check
# is made on the same edge, so the setup margin gives back one period and the hold margin adds one: the pin must
# settle before the RAM's next edge after its launch, and must not move before the hold after the launching one.
set ram_test_setup 1.0
set ram_test_hold 0.4
foreach ram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
  set ram_clock [get_pins -of_objects $ram -filter "lib_pin_name == A_CLK"]
  set ram_test_enable [get_pins -of_objects $ram -filter "lib_pin_name == A_BIST_EN"]
  set_data_check -rise_from $ram_clock -to $ram_test_enable -setup [expr {$ram_test_setup - $clk_period}]
  set_data_check -rise_from $ram_clock -to $ram_test_enable -hold [expr {$ram_test_hold + $clk_period}]
}
