set input_db 2_pdn.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/regions.tcl
source $flow_dir/scan.tcl

# BAND MOUTHS
# Where the bands congest at their opening, a soft blockage there keeps the density down.
if {$band_mouth_blockage} {
  dict for {name box} [floorplan_regions] {
    if {![string match band_* $name]} {
      continue
    }
    lassign $box x1 y1 x2 y2
    if {[string match band_west_* $name]} {
      set x1 [expr {$x2 - [um $band_mouth_depth]}]
    } else {
      set x2 [expr {$x1 + [um $band_mouth_depth]}]
    }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    $blockage setMaxDensity $band_mouth_density
  }
}

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
scan_stitch_chains $out_dir/reports/scan_chains.txt
scan_enable_tree
set_dont_touch [get_cells scan_enable_buffer_*]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# OUTPUTS
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v

# REPORTS
report_utilization "placement: utilization of the free area" $out_dir/reports/3_place_util.rpt
estimate_parasitics -placement
set timing_report $out_dir/reports/3_place_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 >> $timing_report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_tns -digits 3

# Congestion of a trial global route; the route itself is not kept
global_route -allow_congestion -verbose
