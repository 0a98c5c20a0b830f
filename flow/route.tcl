set input_db 5_1_global_route.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/regions.tcl

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -global_routing
read_constraints_with_tree

# DETAILED ROUTE
lassign $route_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_db $out_dir/5_2_detailed_route.odb

source $flow_dir/skew_trim.tcl

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set antenna_nets [check_antennas -report_file $out_dir/reports/5_route_antennas.rpt]
detailed_route -check_only -output_drc $out_dir/reports/5_route_drc_final.rpt

# Every signal net with two or more pins must carry wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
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

# OUTPUTS
write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
write_verilog -remove_cells $fill_cells $out_dir/5_route.v

# REPORTS
# The figures are the SDC's: the repair margin at the RAM clock pins is taken off again
unset_clock_uncertainty -hold [ram_clock_pins]
extract_parasitics -for_timing -ext_model_file $rc_rules
report_utilization "route: utilization of the free area" $out_dir/reports/5_route_util.rpt
set timing_report $out_dir/reports/5_route_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -format end >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 >> $timing_report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
