set input_db 4_cts.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/regions.tcl

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -placement
read_constraints_with_tree

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so it keeps the largest share of its tracks free.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# REPAIR ON GLOBAL ROUTES
save_step 5_1_0_route
global_route -start_incremental
repair_design -cap_margin $cap_margin
save_step 5_1_1_repair_design
repair_timing -setup -setup_margin $setup_margin
save_step 5_1_2_repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/5_1_congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

write_db $out_dir/5_1_global_route.odb

# REPORTS
estimate_parasitics -global_routing
report_utilization "global route: utilization of the free area" $out_dir/reports/5_1_util.rpt
set timing_report $out_dir/reports/5_1_timing.rpt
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
