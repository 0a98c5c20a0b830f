set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/regions.tcl

set out_dir $::env(FLOW_OUT)
set corner $::env(FLOW_REPORT_CORNER)
set_thread_count $::env(FLOW_THREADS)

# ONE CORNER
# Each corner is timed in a session of its own, as sign-off times it, because with two corners loaded a clock's
# propagated latency can mix their delays.
define_corners $corner
foreach file [dict get $corner_libs $corner] {
  read_liberty -corner $corner $kit/$file
}
read_db $out_dir/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
extract_parasitics -for_timing -ext_model_file $rc_rules

# Functional mode with the tree built, as sign-off reads it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# STALL ENDPOINTS
# Every register, clock gate and RAM input that the stall register reaches in one cycle; the scan
# chain's own path from it is no enable.
set stall_output [get_pins -of_objects [get_nets $stall_net] -filter "direction == output"]
if {[llength $stall_output] != 1} {
  error "stall_report: net $stall_net has [llength $stall_output] drivers"
}
set stall_cell [get_cells -of_objects $stall_output]
set endpoints {}
foreach pin [get_fanout -from $stall_output -endpoints_only -flat] {
  if {![get_property $pin is_port] && [get_property $pin lib_pin_name] ne $scan_data_pin} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $ram_master} {
      set kind [expr {[get_property $pin lib_pin_name] eq $ram_enable_pin ? "ram_enable" : "ram_input"}]
    } elseif {[string match $clock_gate_pattern [get_property $cell ref_name]]} {
      set kind clock_gate
    } else {
      set kind register
    }
    dict set endpoints [get_full_name $pin] kind $kind
  }
}
if {[dict size $endpoints] == 0} {
  error "stall_report: the stall register reaches no endpoint"
}

# Manhattan distance from the stall register, in um
proc instance_center {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set stall_name [get_full_name $stall_cell]
lassign [instance_center $stall_name] stall_x stall_y
dict for {pin -} $endpoints {
  set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
  lassign [instance_center $cell] x y
  dict set endpoints $pin distance [expr {abs($x - $stall_x) + abs($y - $stall_y)}]
}

# SLACK FROM THE STALL REGISTER
# One path per endpoint, through the stall register's output, for each check and corner
proc stall_slacks {check corner} {
  global stall_cell endpoints
  with_output_to_variable text [list report_checks -from $stall_cell -path_delay $check -corner $corner \
    -group_path_count [expr {[dict size $endpoints] + 10}] -endpoint_path_count 1 -format end -digits 3]
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)(?: \(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

set checks {}
foreach {check name} {max setup min hold} {
  set slacks [stall_slacks $check $corner]
  lappend checks ${name}_$corner
  dict for {pin -} $endpoints {
    if {![dict exists $slacks $pin]} {
      error "stall_report: no $name path at $corner from the stall register to $pin"
    }
    dict set endpoints $pin ${name}_$corner [dict get $slacks $pin]
  }
}

# REPORT
set lines [list "stall register $stall_name at [format {%.1f %.1f} $stall_x $stall_y] um, 5_route.odb, $corner corner, [file tail $::env(FLOW_SDC)]"]
set counts {}
dict for {pin row} $endpoints {
  dict incr counts [dict get $row kind]
}
lappend lines "[dict size $endpoints] endpoints: [join [lmap {kind count} $counts {list $count $kind}] {, }]" ""
lappend lines [format "%-12s %9s %11s  %s" check worst_ns distance_um endpoint]
foreach check $checks {
  set worst ""
  dict for {pin row} $endpoints {
    if {$worst eq "" || [dict get $row $check] < [dict get $endpoints $worst $check]} {
      set worst $pin
    }
  }
  lappend lines [format "%-12s %9.3f %11.0f  %s" $check [dict get $endpoints $worst $check] \
    [dict get $endpoints $worst distance] $worst]
}

set ranked [lsort -real -decreasing -index 1 [lmap {pin row} $endpoints {list $pin [dict get $row distance]}]]
set header [format "%-9s %s" distance_um [join [lmap check $checks {format %11s $check}] ""]]
foreach {title kinds count} {
  "farthest registers and clock gates" {register clock_gate} 10
  "RAM enables" ram_enable 12
  "farthest other RAM inputs" ram_input 3
} {
  lappend lines "" $title $header
  set shown 0
  foreach entry $ranked {
    set pin [lindex $entry 0]
    if {[dict get $endpoints $pin kind] ni $kinds || $shown == $count} {
      continue
    }
    set row [dict get $endpoints $pin]
    lappend lines [format "%9.0f %s  %s" [dict get $row distance] \
      [join [lmap check $checks {format %11.3f [dict get $row $check]}] ""] $pin]
    incr shown
  }
}

set report_file $out_dir/reports/stall_5_route_$corner.rpt
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
