# One saved step of the layout: its cells, its utilization by region, its worst and total negative slack at the
# estimate that the step used, and the path class of each cell that the layout added to the synthesized netlist.
# FLOW_STEP_DB names the database under FLOW_OUT, FLOW_STEP_ESTIMATE is one of
#   none            no timing (the floorplan, whose cells have no place yet)
#   placement       ideal clocks, placement estimate (placement's steps)
#   placement_tree  the clock tree propagated, placement estimate (clock tree stage)
#   global_route    the clock tree propagated, global-routing estimate
#   extraction      the clock tree propagated, extraction by the kit's rules (detailed routing)
# and FLOW_STEP_TABLE the output prefix: PREFIX.cells.tsv, PREFIX.util.tsv, PREFIX.timing.tsv, PREFIX.classes.tsv.
set input_db $::env(FLOW_STEP_DB)
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/regions.tcl

set estimate $::env(FLOW_STEP_ESTIMATE)
set prefix $::env(FLOW_STEP_TABLE)
if {$estimate ni {none placement placement_tree global_route extraction}} {
  error "unknown estimate $estimate"
}

# CELLS
set scale [expr {double($dbu) * $dbu}]
set channel [open $prefix.cells.tsv w]
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst] && ![[$inst getMaster] isBlock]} {
    continue
  }
  set master [$inst getMaster]
  puts $channel [join [list [plain_name [$inst getName]] [$master getName] \
    [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $scale}]]] \t]
}
close $channel

set channel [open $prefix.masters.tsv w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $channel [join [list [$master getName] \
      [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $scale}]]] \t]
  }
}
close $channel

# UTILIZATION
set channel [open $prefix.util.tsv w]
dict for {name row} [utilization_table] {
  dict with row {
    puts $channel [join [list $name [format %.1f [expr {$free / $scale}]] [format %.1f [expr {$cells / $scale}]] $count] \t]
  }
}
close $channel

# TIMING
if {$estimate eq "none"} {
  set channel [open $prefix.timing.tsv w]
  foreach key {setup_wns setup_tns hold_wns hold_tns} {
    puts $channel "$key\tnan"
  }
  close $channel
  close [open $prefix.classes.tsv w]
  puts "step_report: $input_db without timing"
  exit
}
if {$estimate ne "placement"} {
  read_constraints_with_tree
}
switch $estimate {
  placement - placement_tree {estimate_parasitics -placement}
  global_route {estimate_parasitics -global_routing}
  extraction {
    unset_clock_uncertainty -hold [ram_clock_pins]
    extract_parasitics -for_timing -ext_model_file $rc_rules
  }
}
proc reported_figure {command} {
  with_output_to_variable text [concat $command -digits 4]
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
    error "no figure in '$text' of $command"
  }
  return $value
}
set channel [open $prefix.timing.tsv w]
puts $channel "setup_wns\t[reported_figure {report_worst_slack -max}]"
puts $channel "setup_tns\t[reported_figure {report_tns -max}]"
puts $channel "hold_wns\t[reported_figure {report_worst_slack -min}]"
puts $channel "hold_tns\t[reported_figure {report_tns -min}]"
close $channel

# PATH CLASSES
# Each endpoint's worst setup path marks the cells on it with the endpoint; a cell on several such paths takes
# the worst. The class itself is given by flow/stage_cells.py from the start and end points.
set marks {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set cut [string last / $pin]
    if {$cut < 0} {
      continue
    }
    set inst [string range $pin 0 [expr {$cut - 1}]]
    if {![dict exists $marks $inst]} {
      dict set marks $inst [list $slack $start $end]
    }
  }
}
set channel [open $prefix.classes.tsv w]
dict for {inst mark} $marks {
  puts $channel [join [list [plain_name $inst] {*}$mark] \t]
}
close $channel
puts "step_report: $input_db at the $estimate estimate, [dict size $marks] cells on worst paths"
