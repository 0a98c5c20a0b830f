set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/regions.tcl
source $flow_dir/scan.tcl

set out_dir build/flow
if {[info exists ::env(FLOW_OUT)]} {
  set out_dir $::env(FLOW_OUT)
}
set design $out_dir/3_place.odb
if {[info exists ::env(FLOW_CHECK_DB)]} {
  set design $::env(FLOW_CHECK_DB)
}
if {![file exists $design]} {
  puts "FAIL input: $design does not exist"
  puts "check_floorplan: 0 passed, 1 failed"
  exit 1
}
if {[file extension $design] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $ram_lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]

set results {}
proc check {name passed detail} {
  lappend ::results [list $name $passed $detail]
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc boxes_overlap {a b} {
  return [expr {[box_overlap $a $b] > 0}]
}

proc bbox_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OUTLINE
set die [$block getDieArea]
set die_w [to_um [$die dx]]
set die_h [to_um [$die dy]]
set aspect [expr {$die_w / $die_h}]
check die_aspect [expr {abs($aspect - $die_aspect) <= 0.005}] \
  [format "%.2f x %.2f um, aspect %.4f (goal %.3f +- 0.005)" $die_w $die_h $aspect $die_aspect]
set core [$block getCoreArea]
set rows [expr {int($core_height / $row_height)}]
set core_h [to_um [$core dy]]
check core_height [expr {abs($core_h - $rows * $row_height) < 0.01}] \
  [format "%.2f um, setting %d rows of %.2f um" $core_h $rows $row_height]

# RAMS
set rams [ram_instances]
check ram_count [expr {[llength $rams] == [dict size $ram_places]}] "[llength $rams] RAMs of $ram_master"
set stacks {west {} east {}}
foreach inst $rams {
  set box [$inst getBBox]
  set stack [ram_stack $inst]
  set flush [expr {$stack eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  check ram_edge/[plain_name [$inst getName]] $flush "on the $stack core edge"
  dict lappend stacks $stack [list [$box yMin] $inst]
}
foreach inst $rams {
  set name [plain_name [$inst getName]]
  if {[regexp -nocase $coef_name_pattern $name]} {
    set key coef
  } elseif {[regexp -nocase $bank_name_pattern $name] && [regexp {\[(\d+)\]} $name - index]} {
    set key bank$index
  } else {
    check ram_place/$name 0 "neither a Gram lane bank nor the coefficient RAM"
    continue
  }
  lassign [dict get $ram_places $key] stack pair position
  set order [lsort -integer -index 0 [dict get $stacks $stack]]
  set slot [expr {2 * $pair + ($position eq "upper")}]
  set expected_orient [expr {$position eq "upper" ? "R0" : "MX"}]
  set actual [lindex $order $slot 1]
  check ram_place/$key [expr {$actual eq $inst && [$inst getOrient] eq $expected_orient}] \
    "$name: $stack pair $pair $position, $expected_orient expected, [ram_stack $inst] [$inst getOrient] found"
}

# PAIR GAPS AND KEEP-OUTS
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [bbox_list [$blockage getBBox]]
  }
}
dict for {stack entries} $stacks {
  set order [lsort -integer -index 0 $entries]
  for {set i 1} {$i + 1 < [llength $order]} {incr i 2} {
    set below [[lindex $order $i 1] getBBox]
    set above [[lindex $order [expr {$i + 1}] 1] getBBox]
    set gap [list [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
    set gap_um [to_um [expr {[$above yMin] - [$below yMax]}]]
    set covered 0.0
    foreach blockage $hard_blockages {
      set covered [expr {$covered + [box_overlap $gap $blockage]}]
    }
    set area [box_overlap $gap $gap]
    check pair_gap/$stack/[expr {$i / 2}] [expr {$gap_um >= $min_pair_gap && $area > 0 && $covered >= $area}] \
      [format "%.2f um (at least %.1f), %.0f%% under hard blockages" $gap_um $min_pair_gap \
        [expr {$area > 0 ? 100.0 * $covered / $area : 0}]]
  }
}
set keepouts {}
foreach inst $rams {
  lassign [bbox_list [$inst getBBox]] x1 y1 x2 y2
  set halo [um $ram_halo]
  lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst] || ![$inst isPlaced]} {
    continue
  }
  set box [bbox_list [$inst getBBox]]
  foreach area [concat $keepouts $hard_blockages] {
    if {[boxes_overlap $box $area]} {
      lappend intruders [plain_name [$inst getName]]
      break
    }
  }
}
check keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $ram_halo um of a RAM or under a hard blockage [lrange $intruders 0 4]"

# UTILIZATION
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check placed [expr {$unplaced == 0}] "$unplaced instances not placed"
# Each stage's database is held to that stage's limits, region by region
set stage [file rootname [file tail $design]]
set table [utilization_table]
if {![dict exists $utilization_limits $stage]} {
  check utilization/$stage 0 "no utilization limits for a database named $stage"
} else {
  set limits [dict get $utilization_limits $stage]
  dict for {name row} $table {
    set percent [expr {100.0 * [dict get $row cells] / [dict get $row free]}]
    if {![dict exists $limits $name]} {
      check utilization/$stage/$name 0 [format "%.1f%% of the free area, and no limit for the region" $percent]
      continue
    }
    set limit [dict get $limits $name]
    check utilization/$stage/$name [expr {$percent <= 100.0 * $limit}] \
      [format "%.1f%% of the free area (limit %.0f%%)" $percent [expr {100.0 * $limit}]]
  }
}

# Pins, scan chains and layers are checked on the placement database alone: later stages put repair buffers into
# the chains, and the routed database's wires are checked by the routing stage and the sign-off.
set notes {}
if {$stage ne "3_place"} {
  lappend notes "not checked on $stage: pins, scan chains and layers (checked on 3_place)"
} else {
  # PINS
  proc port_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMin] == [$die yMin]} {
      return south
    } elseif {[$box yMax] == [$die yMax]} {
      return north
    } elseif {[$box xMin] == [$die xMin]} {
      return west
    } elseif {[$box xMax] == [$die xMax]} {
      return east
    }
    return inside
  }

  set sequencer_order {}
  foreach lane {0 1 2 3 controls 4 5 6 7} {
    if {$lane eq "controls"} {
      lappend sequencer_order smp_in_valid smp_in_sof cln_out_valid cln_out_sof cln_out_ready
      continue
    }
    foreach port {smp_in_data cln_out_data} {
      for {set bit 0} {$bit < 16} {incr bit} {
        lappend sequencer_order "$port\[[expr {16 * $lane + $bit}]\]"
      }
    }
  }
  set south {}
  set wrong_side {}
  foreach bterm [$block getBTerms] {
    set name [plain_name [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong_side "$name unplaced"
      continue
    }
    set side [port_side $bterm]
    if {$name in $sequencer_order} {
      set expected south
    } elseif {[regexp {^(test_mode|scan_)} $name]} {
      set expected east
    } else {
      set expected west
    }
    if {$side ne $expected} {
      lappend wrong_side "$name $side"
    }
    if {$side eq "south"} {
      set box [$bterm getBBox]
      lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    }
  }
  check pin_sides [expr {[llength $wrong_side] == 0}] \
    "south: streams, west: clocks, resets, APB, irq and markers, east: scan, north: none; misplaced [lrange $wrong_side 0 5]"
  set found_order {}
  foreach entry [lsort -integer -index 0 $south] {
    lappend found_order [lindex $entry 1]
  }
  set first_difference ""
  for {set i 0} {$i < [llength $sequencer_order]} {incr i} {
    if {[lindex $sequencer_order $i] ne [lindex $found_order $i]} {
      set first_difference "position $i: [lindex $sequencer_order $i] expected, [lindex $found_order $i] found"
      break
    }
  }
  check pin_order [expr {$found_order eq $sequencer_order}] \
    "[llength $found_order] south pins west to east $first_difference"
  set columns [floorplan_regions]
  lassign [dict get $columns centre] column_x1 - column_x2 -
  set sorted [lsort -integer -index 0 $south]
  set gaps {}
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    lappend gaps [to_um [expr {[lindex $sorted $i 0] - [lindex $sorted [expr {$i - 1}] 0]}]]
  }
  set inside [expr {[llength $sorted] > 0 && [lindex $sorted 0 0] >= $column_x1 && [lindex $sorted end 0] <= $column_x2}]
  set min_gap [tcl::mathfunc::min 0 {*}$gaps]
  set max_gap [tcl::mathfunc::max 0 {*}$gaps]
  if {[llength $gaps] > 0} {
    set min_gap [tcl::mathfunc::min {*}$gaps]
  }
  check pin_pitch [expr {$inside && abs($min_gap - $south_pin_pitch) <= 0.5 && abs($max_gap - $south_pin_pitch) <= 0.5}] \
    [format "south pins %.2f to %.2f um apart (about %.1f), within the centre column: %s" \
      $min_gap $max_gap $south_pin_pitch [expr {$inside ? "yes" : "no"}]]

  # SCAN CHAINS
  # Repair may put buffers or inverter pairs into chain and scan_en nets; these are followed.
  proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {_(buf|inv)_\d+$} [$master getName]]} {
      return 0
    }
    return 1
  }

  proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }

  proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [expr {[is_repeater $inst] ? [repeater_output $inst] : "NULL"}]
      if {$output ne "NULL"} {
        lappend loads {*}[loads_through_buffers $output]
      } else {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
      if {[plain_name [$bterm getName]] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set output [repeater_output $inst]
        if {$output ne "NULL" && [reaches_port $output $port]} {
          return 1
        }
      }
      # The chain end passes the gate that holds scan_out low outside shift
      if {[string match scan_out_buffer_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [reaches_port $output $port]} {
          return 1
        }
      }
    }
    return 0
  }

  proc driven_from_port {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[plain_name [$bterm getName]] eq $port} {
          return 1
        }
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [is_repeater $inst]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              set next [$input getNet]
            }
          }
        }
      }
      if {$next eq "NULL"} {
        return 0
      }
      set net $next
    }
    return 0
  }

  set flops [scan_flop_instances]
  set in_chain {}
  set lengths {}
  set chain_faults {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[find_port "scan_in\[$chain\]"] getNet]
    set members {}
    set domains {}
    while {$net ne "NULL"} {
      set next ""
      foreach iterm [loads_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [dict exists $in_chain $next]} {
        break
      }
      dict set in_chain $next $chain
      lappend members $next
      set clock_net [[$next findITerm CLK] getNet]
      dict set domains [clock_source_port $clock_net] 1
      set net [[$next findITerm Q] getNet]
    }
    set expected_clock ""
    dict for {port range} $scan_clock_chains {
      lassign $range first last
      if {$chain >= $first && $chain <= $last} {
        set expected_clock $port
      }
    }
    if {[llength $members] == 0} {
      lappend chain_faults "chain $chain empty"
      continue
    }
    if {[dict keys $domains] ne [list $expected_clock]} {
      lappend chain_faults "chain $chain clocks [dict keys $domains], $expected_clock expected"
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
      lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[string match $sync_first_stage_pattern [lindex $members end]]} {
      lappend chain_faults "chain $chain ends on a synchronizer's first stage"
    }
    dict lappend lengths $expected_clock [llength $members]
  }
  set loose [expr {[llength $flops] - [dict size $in_chain]}]
  check scan_chains [expr {[llength $chain_faults] == 0 && $loose == 0}] \
    "$scan_chain_count chains, [dict size $in_chain] of [llength $flops] scan flops stitched; faults: [lrange $chain_faults 0 4]"
  set balance_faults {}
  dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 2} {
      lappend balance_faults "$clock lengths $counts"
    }
  }
  check scan_balance [expr {[llength $balance_faults] == 0}] "lengths $lengths $balance_faults"
  set plain_flops 0
  foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
      incr plain_flops
    }
  }
  set scan_enable_faults 0
  foreach inst $flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || ![driven_from_port $net scan_en]} {
      incr scan_enable_faults
    }
  }
  check scan_flops [expr {$plain_flops == 0 && $scan_enable_faults == 0}] \
    "$plain_flops flops without scan, $scan_enable_faults scan flops not on scan_en"

  # LAYERS
  set layer_order {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layer_order [$layer getName]
    }
  }
  proc layer_index {name} {
    return [lsearch -exact $::layer_order $name]
  }
  lassign $route_layers route_bottom route_top
  check routing_layers [expr {$signal_layers eq {Metal1 Metal5} && [layer_index $route_bottom] >= [layer_index Metal1] \
    && $route_top eq "Metal5" && $supply_top_layer eq "TopMetal1"}] \
    "signals $route_bottom to $route_top (allowed [join $signal_layers " to "]), supply up to $supply_top_layer"
  set high_signal {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top_layer : "Metal5"}]
        if {[layer_index $layer] > [layer_index $limit]} {
          lappend high_signal "[plain_name [$bterm getName]] pin on $layer"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [layer_index [$layer getName]] > [layer_index $supply_top_layer]} {
            lappend high_signal "[$net getName] strap on [$layer getName]"
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      foreach shape [odb::getWireShapes [$net getWire]] {
        if {![$shape isVia] && [layer_index [[$shape getTechLayer] getName]] > [layer_index Metal5]} {
          lappend high_signal "[plain_name [$net getName]] wire on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
  }
  check layer_use [expr {[llength $high_signal] == 0}] \
    "[llength $high_signal] pins or wires above their layer [lrange $high_signal 0 4]"
  set supply_pins {}
  foreach net_name [list $power_net $ground_net] {
    set layers {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
    }
    lappend supply_pins "$net_name [dict keys $layers]"
    set ok_$net_name [expr {[dict keys $layers] eq [list $supply_top_layer]}]
  }
  check supply_pins [expr {[set ok_$power_net] && [set ok_$ground_net]}] "block supply pins: [join $supply_pins {, }]"
}

# SUMMARY
set passed 0
set failed 0
foreach result $results {
  if {[lindex $result 1]} {
    incr passed
  } else {
    incr failed
  }
}
file mkdir $out_dir/reports
set channel [open $out_dir/reports/check_floorplan_$stage.rpt w]
foreach result $results {
  lassign $result name ok detail
  puts $channel "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}
foreach note $notes {
  puts $channel "NOTE $note"
  puts "NOTE $note"
}
puts $channel "check_floorplan: $passed passed, $failed failed"
close $channel
puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
