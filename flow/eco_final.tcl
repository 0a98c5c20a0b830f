# ECO, step 3 of 3: the spliced layout read back, checked and written as the routed stage
source [file join [file dirname [file normalize [info script]]] config.tcl]

set out_dir $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $kit/$file
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $ram_lef
read_def $out_dir/5_eco_spliced.def
set block [ord::get_db_block]
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal [join $route_layers -]

# CHECKS
set antenna_nets [check_antennas -report_file $out_dir/reports/5_route_antennas.rpt]
detailed_route -check_only -output_drc $out_dir/reports/5_route_drc_final.rpt
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set drc_file [open $out_dir/reports/5_route_drc_final.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set check_report [open $out_dir/reports/5_route_checks.rpt w]
puts $check_report "router violations $router_violations"
puts $check_report "antenna nets $antenna_nets"
puts $check_report "unrouted nets [llength $unrouted]"
foreach name $unrouted {
  puts $check_report "  $name"
}
close $check_report
puts "eco: router violations $router_violations, antenna nets $antenna_nets, unrouted nets [llength $unrouted]"

# OUTPUTS
write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
write_verilog -remove_cells $fill_cells $out_dir/5_route.v

# REPORTS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rc_rules
set timing_report $out_dir/reports/5_route_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
