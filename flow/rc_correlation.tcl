set input_db [file tail $::env(FLOW_RC_DB)]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_constraints_with_tree

set table_file $::env(FLOW_RC_TABLE)
set slow [sta::find_scene slow]
set layers [lmap {layer resistance capacitance} $layer_rc {set layer}]

# NETS, PINS AND ROUTED LENGTH
# The database escapes brackets in names; the timer's reports and the extraction's name map are
# compared without the escapes.
proc plain_name {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver ""
  set driver_cell port
  set driver_xy {}
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set driver [plain_name [$inst getName]]/[[$iterm getMTerm] getName]
      set driver_cell [[$inst getMaster] getName]
      set box [$inst getBBox]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set box [$bterm getBBox]
      set driver_xy [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      incr drivers
    } else {
      incr loads
    }
  }

  set lengths [dict create {*}[concat {*}[lmap layer $layers {list $layer 0}]]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $lengths $layer]} {
        error "rc_correlation: net [$net getName] has wire on $layer, which has no layer_rc entry"
      }
      set dx [$shape getDX]
      set dy [$shape getDY]
      dict incr lengths $layer [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  dict set nets [plain_name [$net getName]] [list $net [$net getSigType] $driver $driver_cell $driver_xy $drivers $loads $lengths]
}
puts "rc_correlation: [dict size $nets] signal and clock nets"

# CAPACITANCE LIMITS AT THE SLOW CORNER
# Every driver pin with a limit, met or not, from one report
set limits {}
with_output_to_variable text {report_check_types -max_capacitance -scenes slow -max_count 10000000 -digits 6 -no_line_splits}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit]} {
    dict set limits $pin $limit
  }
}
if {[dict size $limits] == 0} {
  error "rc_correlation: the capacitance report gave no limit"
}

# ESTIMATES
proc record_estimates {nets slow} {
  set values {}
  dict for {name fields} $nets {
    set sta_net [sta::db_net_to_sta [lindex $fields 0]]
    dict set values $name [list [$sta_net wire_capacitance $slow max] [$sta_net capacitance $slow max]]
  }
  return $values
}

estimate_parasitics -placement
set placement [record_estimates $nets $slow]

# The global router leaves a net with detailed wires as it is, so the session drops the wires
# (the database on disk is not written).
$block destroyNetWires
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file rootname $table_file]_congestion.rpt -verbose
estimate_parasitics -global_routing
set global_routing [record_estimates $nets $slow]

# TABLE
# Capacitance in fF and length in um, both at the slow corner
set channel [open $table_file.new w]
puts $channel [join [list net type driver driver_cell driver_x driver_y drivers fanout limit_ff \
  {*}[lmap layer $layers {string cat length_ $layer}] \
  placement_wire_ff placement_total_ff global_wire_ff global_total_ff] \t]
dict for {name fields} $nets {
  lassign $fields net type driver driver_cell driver_xy drivers loads lengths
  lassign $driver_xy x y
  set limit [expr {[dict exists $limits $driver] ? [dict get $limits $driver] * 1000.0 : "none"}]
  lassign [dict get $placement $name] placement_wire placement_total
  lassign [dict get $global_routing $name] global_wire global_total
  set row [list $name $type [expr {$driver eq "" ? "none" : $driver}] $driver_cell \
    [expr {$x eq "" ? "none" : [format %.2f $x]}] [expr {$y eq "" ? "none" : [format %.2f $y]}] $drivers $loads \
    [expr {$limit eq "none" ? $limit : [format %.4f $limit]}]]
  foreach layer $layers {
    lappend row [format %.3f [expr {[dict get $lengths $layer] / double($dbu)}]]
  }
  foreach value [list $placement_wire $placement_total $global_wire $global_total] {
    lappend row [format %.4f [expr {$value * 1e15}]]
  }
  puts $channel [join $row \t]
}
close $channel
file rename -force $table_file.new $table_file
puts "rc_correlation: wrote $table_file"
