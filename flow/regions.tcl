# UNITS AND NAMES
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# Port and instance names are kept with escaped brackets in the database
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# RAMS AND REGIONS
# Regions are derived from the placed RAMs, so that every stage and the check read the same
# floorplan: a band lies between the two RAMs of a pair, the centre between the stacks.

proc ram_instances {} {
  set rams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::ram_master} {
      lappend rams $inst
    }
  }
  return $rams
}

proc ram_stack {inst} {
  set core [$::block getCoreArea]
  set box [$inst getBBox]
  if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
    return west
  }
  return east
}

proc floorplan_regions {} {
  set core [$::block getCoreArea]
  set west_edge [$core xMin]
  set east_edge [$core xMax]
  set regions {}
  foreach stack {west east} {
    set stack_rams {}
    foreach inst [ram_instances] {
      if {[ram_stack $inst] eq $stack} {
        lappend stack_rams [list [[$inst getBBox] yMin] $inst]
      }
    }
    set stack_rams [lsort -integer -index 0 $stack_rams]
    set band 0
    for {set i 0} {$i + 1 < [llength $stack_rams]} {incr i} {
      set lower [lindex $stack_rams $i 1]
      set upper [lindex $stack_rams [expr {$i + 1}] 1]
      if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
        continue
      }
      set lower_box [$lower getBBox]
      set upper_box [$upper getBBox]
      set x1 [expr {min([$lower_box xMin], [$upper_box xMin])}]
      set x2 [expr {max([$lower_box xMax], [$upper_box xMax])}]
      dict set regions band_${stack}_$band [list $x1 [$lower_box yMax] $x2 [$upper_box yMin]]
      incr band
    }
    foreach entry $stack_rams {
      set box [[lindex $entry 1] getBBox]
      if {$stack eq "west"} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
      } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
      }
    }
  }
  dict set regions centre [list $west_edge [$core yMin] $east_edge [$core yMax]]
  return $regions
}

# Rows within the height of a box that cross it, as {bottom top origin site_width}, from the south
proc whole_rows {x1 y1 x2 y2} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMin] < $x2 && [$box xMax] > $x1} {
      lappend rows [list [$box yMin] [$box yMax] [$box xMin] [[$row getSite] getWidth]]
    }
  }
  return [lsort -integer -index 0 -unique $rows]
}

proc box_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    return 0
  }
  return [expr {![string match sg13g2_decap_* [$master getName]] && ![string match sg13g2_fill_* [$master getName]]}]
}

proc blocked_boxes {} {
  set boxes {}
  foreach inst [ram_instances] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Free area is the region less RAMs and hard blockages; a cell counts where its centre lies.
proc utilization_table {} {
  set regions [floorplan_regions]
  set core [$::block getCoreArea]
  dict set regions core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set blocked [blocked_boxes]
  set table {}
  dict for {name box} $regions {
    set area [box_overlap $box $box]
    set free $area
    foreach other $blocked {
      set free [expr {$free - [box_overlap $box $other]}]
    }
    dict set table $name [list area $area free $free cells 0.0 count 0]
  }
  set total_cell_area 0.0
  set total_count 0
  foreach inst [$::block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total_cell_area [expr {$total_cell_area + $cell_area}]
    incr total_count
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name region} $regions {
      lassign $region x1 y1 x2 y2
      if {$name ne "core" && $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        dict with table $name {
          set cells [expr {$cells + $cell_area}]
          incr count
        }
        break
      }
    }
  }
  dict with table core {
    set cells $total_cell_area
    set count $total_count
  }
  return $table
}

proc report_utilization {title file} {
  set table [utilization_table]
  set scale [expr {double($::dbu) * $::dbu}]
  set lines [list $title [format "%-14s %12s %12s %12s %8s %7s" region area_um2 free_um2 cells_um2 cells util_%]]
  dict for {name row} $table {
    dict with row {
      set percent [expr {$free > 0 ? 100.0 * $cells / $free : 0.0}]
      lappend lines [format "%-14s %12.0f %12.0f %12.0f %8d %7.1f" $name \
        [expr {$area / $scale}] [expr {$free / $scale}] [expr {$cells / $scale}] $count $percent]
    }
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  return $table
}
