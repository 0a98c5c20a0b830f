set out [dict get $argv out]
set lanes [dict get $argv lanes]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ram RM_IHPSG13_1P_512x64_c2_bm_bist
set_thread_count [dict get $argv threads]

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$ram.lef

# CELLS
# Scan flops are swapped in after the floorplan, and hold repair alone may take the delay cells.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_dlygate4sd* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sdf* sg13g2_lgcp_1
}
# The library bars its scan clock gate, which the RTL instantiates through its wrapper.
unset_dont_use sg13g2_slgcp_1

# REGISTERS
# Every register of the RTL keeps its name, and its polarity unless it resets to 1 (the kit has no set flop),
# so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# DESIGN
read_rtl -top scar -parameter SOLVER_LANES=$lanes {*}[dict get $argv sources]
read_sdc -read_dir /opt/signoff [dict get $argv sdc]

# SYNTHESIS
# An engineering change builds its operators as the release's synthesis did (like FILE, that run's
# report_choices), so that its netlist is proved against the release's routed netlist without a search
# through adders built anew.
if {[dict exists $argv like]} {
  synthesize -like [dict get $argv like] -stages $out/stages
} else {
  synthesize -effort high -stages $out/stages
}
write_netlist $out/scar.v
write_reference -findings $out/reference/scar.findings $out/reference/scar.v

# REPORTS
report_results > $out/results.txt
report_choices > $out/choices.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

set logic 0
set buffers 0
set ties 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr ties
  } else {
    incr logic
  }
}
set report [open $out/cells.txt w]
puts $report "solver_lanes $lanes"
puts $report "logic_cells $logic"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "all_cells [expr {$logic + $buffers + $ties}]"
puts $report "macros $macros"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "worst_slack_ns %.4f" [worst_slack -max]]
puts $report [format "total_negative_slack_ns %.4f" [total_negative_slack -max]]
close $report
