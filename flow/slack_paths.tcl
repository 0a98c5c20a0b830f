set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set out_dir $::env(FLOW_OUT)
set corner $::env(FLOW_REPORT_CORNER)
set input_db $::env(FLOW_REPORT_DB)
set_thread_count $::env(FLOW_THREADS)

# ONE CORNER
define_corners $corner
foreach file [dict get $corner_libs $corner] {
  read_liberty -corner $corner $kit/$file
}
read_db $out_dir/$input_db
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} elseif {[string match 5_* $input_db]} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
} else {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers $signal_wire_layers
  set_wire_rc -clock -layers $clock_wire_layers
  estimate_parasitics -global_routing
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS BELOW THE MARGIN
# One line per endpoint: slack, startpoint pin and endpoint pin of its worst setup path in the core clock.
set margin 0.5
if {[info exists ::env(FLOW_SLACK_MARGIN)]} {
  set margin $::env(FLOW_SLACK_MARGIN)
}
set report_file $out_dir/reports/slack_paths_[file rootname $input_db]_$corner.txt
set channel [open $report_file w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $channel [format "%.3f %s %s" [get_property $path slack] [get_full_name $start] [get_full_name $end]]
  incr count
}
close $channel
puts "slack_paths: $count endpoints within $margin ns at $corner in $report_file"
