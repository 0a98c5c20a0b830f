# RAM SELF-TEST ENABLE
set ram_test_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] \
  -filter "lib_pin_name == A_BIST_EN"]
# A_BIST_EN has no timing arc at the RAM, so the wire from the self-test's register would be left untimed. The RAM
# allows no access in the cycle before or after the pin changes, so the pin must settle within one clk period of
# its launching edge. This adds a bound to an unconstrained pin and relaxes no path.
set_max_delay $clk_period -to $ram_test_enables
