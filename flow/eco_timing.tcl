# Slack through what the change touches, on the release's database or the change's: each changed net
# and each spare that the change used, worst setup at the slow corner and worst hold at the fast one.
source [file join [file dirname [file normalize [info script]]] config.tcl]

set out_dir $::env(FLOW_OUT)
set eco_reports $::env(FLOW_ECO_REPORTS)
set_thread_count $::env(FLOW_THREADS)

define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $kit/$file
  }
}
read_db $out_dir/5_route.odb
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
  set_layer_rc -via $via -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rc_rules

proc worst {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {$paths eq ""} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(FLOW_ECO_TIMING) w]
puts $report "# object setup_slow_ns hold_fast_ns (worst path through it; - where no path runs)"
set source [open $eco_reports/eco_nets.txt]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set name [lindex $line 0]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $report "net $name - -"
    continue
  }
  puts $report "net $name [worst max slow -through $net] [worst min fast -through $net]"
}
close $source
set source [open $eco_reports/eco_spares.txt]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line label kind inst
  set outputs [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"]
  puts $report "spare $label $inst [worst max slow -through $outputs] [worst min fast -through $outputs]"
}
close $source
puts $report "design - [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $report
