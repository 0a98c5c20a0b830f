set input_db 3_place.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/regions.tcl

# CLOCK TREES
estimate_parasitics -placement
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
detailed_placement

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -placement
read_constraints_with_tree

# RAM CLOCK OFFSET
source $flow_dir/ram_clock.tcl
save_step 4_1_tree

# TIMING REPAIR
repair_design
save_step 4_2_repair_design
repair_timing -setup -setup_margin $setup_margin
save_step 4_3_repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_utilization "clock tree: utilization of the free area" $out_dir/reports/4_cts_util.rpt
set timing_report $out_dir/reports/4_cts_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_clock_skew >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 >> $timing_report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
