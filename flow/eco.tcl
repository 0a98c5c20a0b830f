source [file join [file dirname [file normalize [info script]]] config.tcl]

set base_dir $::env(FLOW_BASE)
set out_dir $::env(FLOW_OUT)
set change_file $::env(FLOW_ECO_CHANGES)
file mkdir $out_dir/reports
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $kit/$file
  }
}

# BASE DATABASE
set stage_start [clock seconds]
read_db $base_dir/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -]

set change_log [open $out_dir/reports/eco_changes.txt w]
proc log_change {args} {
  puts $::change_log [join $args "  "]
  puts "eco: [join $args {  }]"
}

# TIMING
# The layout constraints leave scan_en and test_mode free, so one reading times the paths of both
# modes at the functional clocks, at the slow and the fast corner.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Limits count on the cells' pins. The RAM's Liberty gives its outputs a capacitance limit in farads
# where its unit is the picofarad, so its pins are left to the sign-off's electrical check.
proc limit_violations {} {
  set report_path $::out_dir/reports/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_path
  set report [open $report_path]
  set pins {}
  foreach line [split [read $report] "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set pin [get_pins [lindex $line 0]]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] eq "CORE"} {
      lappend pins $pin
    }
  }
  close $report
  return $pins
}

proc timing_figures {} {
  extract_parasitics -for_timing -ext_model_file $::rc_rules
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
            [llength [limit_violations]]]
}

proc report_timing_figures {label figures} {
  lassign $figures setup hold limits
  log_change timing $label [format "setup %.3f ns, hold %.3f ns, slew, capacitance and fanout misses on cells %d" \
    $setup $hold $limits]
}

# QUERIES
# Registers are named as in the RTL. Their instances carry the synthesis suffix after '$' and
# escaped brackets.
set register_instances [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set dollar [string first {$} $name]
  if {$dollar > 0} {
    dict lappend register_instances [string range $name 0 [expr {$dollar - 1}]] $inst
  }
}

proc register_instance {name} {
  if {![dict exists $::register_instances $name]} {
    error "eco: no register $name in the base netlist"
  }
  set found [dict get $::register_instances $name]
  if {[llength $found] != 1} {
    error "eco: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# CHANGE FILE
set new_cells {}
set connections {}
set source [open $change_file]
foreach line [split [read $source] "\n"] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    cell {
      if {[llength $fields] != 4} {
        error "eco: unparsed change line '$line'"
      }
      lappend new_cells [lrange $fields 1 3]
    }
    connect {
      if {[llength $fields] != 3} {
        error "eco: unparsed change line '$line'"
      }
      lappend connections [lrange $fields 1 2]
    }
    default {
      error "eco: unparsed change line '$line'"
    }
  }
}
close $source

# Every query is answered on the base netlist before the first edit
set new_names [lmap cell $new_cells {lindex $cell 0}]
set resolved {}
foreach connection $connections {
  lassign $connection pin source
  lassign [split $pin /] owner pin_name
  if {$owner ni $new_names} {
    set owner [register_instance $owner]
  }
  lassign [split $source :] kind object
  switch -- $kind {
    q {
      set net [pin_net [register_instance $object] Q]
    }
    d {
      set net [pin_net [register_instance $object] D]
    }
    new {
      set net $object
    }
    default {
      error "eco: unknown source '$source'"
    }
  }
  lappend resolved [list $owner $pin_name $kind $net]
}

# FILL SITES
# A new cell goes into the fill cells nearest its register, in a run of abutting fill wide enough
# for it. Only the fill under the cell is removed; the gap beside it is filled again at the end.
set fill_masters {}
foreach name $fill_cells {
  lappend fill_masters [$db findMaster $name]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc fill_runs_near {x y window} {
  set runs [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] ni $::fill_masters} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) > $window || abs([$box yMin] - $y) > $window} {
      continue
    }
    dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set result {}
  dict for {row_y cells} $runs {
    set cells [lsort -integer -index 0 $cells]
    set start {}
    foreach cell $cells {
      lassign $cell x_min x_max inst
      if {$start ne "" && $x_min == $end} {
        set end $x_max
        lappend members $inst
        continue
      }
      if {$start ne ""} {
        lappend result [list $row_y $start $end $members]
      }
      set start $x_min
      set end $x_max
      set members [list $inst]
    }
    if {$start ne ""} {
      lappend result [list $row_y $start $end $members]
    }
  }
  return $result
}

# Metal2 and via shapes of routed nets within a window. A new cell goes only where none of them
# lies over it, so that its pins are reached without moving a neighbour's wire.
proc wire_obstacles {x y window} {
  set obstacles {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $x - $window || [$box xMin] > $x + $window
        || [$box yMax] < $y - $window || [$box yMin] > $y + $window} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [$shape getTechLayer]
      if {![$shape isVia] && [$layer getName] ni {Metal1 Metal2}} {
        continue
      }
      set box [$shape getBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $obstacles
}

proc overlaps_any {x_min y_min x_max y_max obstacles} {
  foreach obstacle $obstacles {
    lassign $obstacle ox_min oy_min ox_max oy_max
    if {$ox_max > $x_min && $ox_min < $x_max && $oy_max > $y_min && $oy_min < $y_max} {
      return 1
    }
  }
  return 0
}

proc place_in_fill {inst near_x near_y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set clearance [expr {$::site_width / 2}]
  set best {}
  foreach window [list [expr {20 * $::dbu}] [expr {60 * $::dbu}] [expr {200 * $::dbu}]] {
    set obstacles [wire_obstacles $near_x $near_y $window]
    foreach run [fill_runs_near $near_x $near_y $window] {
      lassign $run row_y start end members
      for {set x $start} {$x + $width <= $end} {incr x $::site_width} {
        if {[overlaps_any [expr {$x - $clearance}] $row_y [expr {$x + $width + $clearance}] \
               [expr {$row_y + $height}] $obstacles]} {
          continue
        }
        set distance [expr {abs($x + $width / 2 - $near_x) + abs($row_y - $near_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $row_y $members]
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "eco: no free fill run wide enough for [$inst getName] near ($near_x, $near_y)"
  }
  lassign $best distance x row_y members
  set orient R0
  foreach member $members {
    set box [$member getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      set orient [$member getOrient]
      log_change fill_removed [$member getName] [[$member getMaster] getName]
      odb::dbInst_destroy $member
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  log_change placed [$inst getName] [[$inst getMaster] getName] \
    [format "%.2f %.2f" [expr {double($x) / $::dbu}] [expr {double($row_y) / $::dbu}]] $orient
}

# ROUTING OF THE TOUCHED NETS
# Only the nets that lose their wires are routed again. Wires already in the design are loaded as
# they stand, and the cells' free places keep the router from moving them.
proc route_touched {nets} {
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    log_change rerouted [$net getName]
  }
  global_route -end_incremental
  filler_placement -prefix ECO_FILL_ $::fill_cells
  check_placement -verbose
  lassign $::route_layers bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::out_dir/reports/5_route_drc.rpt -droute_end_iter $::route_iterations -verbose 1
}

set before [timing_figures]
report_timing_figures base $before

# NEW CELLS
global_route -start_incremental
foreach cell $new_cells {
  lassign $cell name master_name near
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  log_change added $name $master_name
  set anchor [[register_instance $near] getBBox]
  place_in_fill $inst [expr {([$anchor xMin] + [$anchor xMax]) / 2}] [$anchor yMin]
}

# CONNECTIONS
set touched_nets {}
foreach connection $resolved {
  lassign $connection owner pin_name kind net
  if {$kind eq "new"} {
    set name $net
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      log_change net_created $name
    }
  }
  if {$owner in $new_names} {
    set owner [$block findInst $owner]
  }
  set iterm [$owner findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: [$owner getName] has no pin $pin_name"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend touched_nets $old_net
  }
  $iterm connect $net
  lappend touched_nets $net
  log_change connected [$owner getName]/$pin_name [$net getName]
}
global_connect
route_touched $touched_nets
set after_change [timing_figures]
report_timing_figures change $after_change

# TIMING REPAIR
# Hold misses get a delay cell in front of the endpoint, placed in fill beside it. Setup, slew and
# capacitance misses get the driver one size up in place, where the fill to its right leaves room.
set repair_list {}
set repair_cell_count 0
set delay_master [$db findMaster sg13g2_dlygate4sd1_1]

proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem drive]} {
    return NULL
  }
  foreach larger {2 4 8 16} {
    if {$larger > $drive} {
      set candidate [$::db findMaster $stem$larger]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return NULL
}

proc resize_in_place {inst} {
  set master [$inst getMaster]
  set larger [next_size $master]
  if {$larger eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  set grow [expr {[$larger getWidth] - [$master getWidth]}]
  set freed {}
  if {$grow > 0} {
    set end [$box xMax]
    foreach run [fill_runs_near [$box xMax] [$box yMin] [expr {10 * $::dbu}]] {
      lassign $run row_y start run_end members
      if {$row_y == [$box yMin] && $start == [$box xMax] && $run_end - $start >= $grow} {
        set freed $members
      }
    }
    if {$freed eq ""} {
      return {}
    }
    foreach member $freed {
      set member_box [$member getBBox]
      if {[$member_box xMin] < [$box xMax] + $grow} {
        log_change fill_removed [$member getName] [[$member getMaster] getName]
        odb::dbInst_destroy $member
      }
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  lappend ::repair_list "resized [$inst getName] [$master getName] [$larger getName]"
  $inst swapMaster $larger
  return $nets
}

proc insert_delay {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  incr ::repair_cell_count
  set name eco_hold_$::repair_cell_count
  set delay [odb::dbInst_create $::block $::delay_master $name]
  set box [$inst getBBox]
  place_in_fill $delay [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
  set delayed [odb::dbNet_create $::block eco_delayed_$::repair_cell_count]
  $iterm disconnect
  $iterm connect $delayed
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  lappend ::repair_list "added $name [$::delay_master getName]"
  return [list $net $delayed]
}

# Margins above zero only serve to try the repair on a layout that meets timing
set setup_margin 0.0
set hold_margin 0.0
if {[info exists ::env(FLOW_ECO_MARGINS)]} {
  lassign $::env(FLOW_ECO_MARGINS) setup_margin hold_margin
}
set figures $after_change
for {set round 1} {$round <= 3} {incr round} {
  lassign $figures setup hold limits
  if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0} {
    break
  }
  global_route -start_incremental
  set repaired {}
  if {$hold < $hold_margin} {
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
      lappend repaired {*}[insert_delay [get_property $path endpoint]]
    }
  }
  if {$setup < $setup_margin} {
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend repaired {*}[resize_in_place [[sta::sta_to_db_pin $pin] getInst]]
        }
      }
    }
  }
  foreach pin [limit_violations] {
    lappend repaired {*}[resize_in_place [[sta::sta_to_db_pin $pin] getInst]]
  }
  if {$repaired eq ""} {
    error "eco: round $round found misses that neither a delay cell nor a larger size can repair"
  }
  global_connect
  foreach net [lsort -unique $repaired] {
    lappend repair_list "rerouted [$net getName]"
  }
  route_touched $repaired
  set figures [timing_figures]
  report_timing_figures "repair round $round" $figures
}
lassign $figures setup hold limits
if {$setup < $setup_margin || $hold < $hold_margin || $limits > 0} {
  error "eco: timing still misses after repair"
}

set repair_file [open $out_dir/reports/eco_repair.txt w]
puts $repair_file "repairs [llength $repair_list]"
foreach line $repair_list {
  puts $repair_file $line
}
close $repair_file
if {$repair_list eq ""} {
  log_change repair "nothing to repair, no cell changed"
}

# CHECKS
set antenna_nets [check_antennas -report_file $out_dir/reports/5_route_antennas.rpt]
detailed_route -check_only -output_drc $out_dir/reports/5_route_drc_final.rpt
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
report_timing_figures final $figures
log_change stage_seconds [expr {[clock seconds] - $stage_start}]
close $change_log

# REPORTS
set timing_report $out_dir/reports/5_route_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
foreach name $new_names {
  report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells $name]] -digits 3 >> $timing_report
  report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells $name]] -digits 3 >> $timing_report
}
