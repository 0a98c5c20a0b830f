# SPARE MODULE SITES
# Each kind of spare must lie within spare_reach of every point of the rows where logic can stand.
# A kind sits at the same offset from the site in every module, so away from the region edges a
# lattice of sites gives every kind the reach of the lattice. Sites are laid out by region, a line
# along each band and a checkerboard over the centre, and moved to the nearest place where a whole
# module fits. They are then checked at the four corners of a module, on row points sampled every
# third row and every grid step, with the sampling's own error taken off the reach: a site is
# added where a point is left out, and a site that no point needs is dropped.

# Free row spans as {bottom top x1 x2}, with macros, their halos and hard blockages cut out
proc free_row_spans {} {
  set obstacles {}
  set halo [um $::ram_halo]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set spans {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2
      if {$oy2 <= $y1 || $oy1 >= $y2} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece x1 x2
        if {$ox2 <= $x1 || $ox1 >= $x2} {
          lappend cut $piece
          continue
        }
        if {$ox1 > $x1} {
          lappend cut [list $x1 $ox1]
        }
        if {$ox2 < $x2} {
          lappend cut [list $ox2 $x2]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend spans [list $y1 $y2 {*}$piece]
    }
  }
  return [lsort -integer -index 0 $spans]
}

proc spare_sites {} {
  set spans [free_row_spans]
  set row_pitch [um $::row_height]
  set step [um $::spare_grid_step]
  set core [$::block getCoreArea]
  set core_y [$core yMin]
  set reach [um [expr {$::spare_reach - $::spare_grid_step / 2.0 - $::row_height}]]
  set by_row {}
  foreach span $spans {
    dict lappend by_row [lindex $span 0] [lrange $span 2 3]
  }

  # Row points and candidate places
  set fences {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set half_width [um [expr {$::spare_module_width / 2.0}]]
  set points {}
  set candidates {}
  dict for {y1 pieces} $by_row {
    if {(($y1 - $core_y) / $row_pitch) % 3 != 1} {
      continue
    }
    set y [expr {$y1 + $row_pitch / 2}]
    foreach piece $pieces {
      lassign $piece x1 x2
      for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
        lappend points [list $x $y]
        set box [list [expr {$x - $half_width - $step}] [expr {$y1 - $row_pitch}] [expr {$x + $half_width + $step}] [expr {$y1 + 2 * $row_pitch}]]
        if {[module_fits $box $by_row $row_pitch] && ![box_hits_any $box $fences]} {
          lappend candidates [list $x $y]
        }
      }
    }
  }

  set ::spare_candidates $candidates

  # Lattice by region
  set pitch [expr {$reach - [um $::spare_lattice_margin]}]
  set seeds {}
  dict for {name box} [floorplan_regions] {
    lassign $box x1 y1 x2 y2
    if {[string match band_* $name]} {
      set along [expr {2 * ($pitch - ($y2 - $y1) / 2 - $row_pitch)}]
      set count [expr {int(ceil(double($x2 - $x1 + 2 * $half_width) / $along))}]
      for {set i 0} {$i < $count} {incr i} {
        lappend seeds [list [expr {$x1 + round(($i + 0.5) * ($x2 - $x1) / $count)}] [expr {($y1 + $y2) / 2}]]
      }
    } else {
      for {set j 0} {$y1 + ($j - 1) * $pitch < $y2} {incr j} {
        for {set i [expr {$j % 2}]} {$x1 + ($i - 1) * $pitch < $x2} {incr i 2} {
          set x [expr {min(max($x1 + $i * $pitch, $x1 + $half_width), $x2 - $half_width)}]
          set y [expr {min(max($y1 + $j * $pitch, $y1 + $row_pitch), $y2 - $row_pitch)}]
          lappend seeds [list $x $y]
        }
      }
    }
  }
  set sites {}
  foreach seed $seeds {
    set site [nearest_place $seed $candidates]
    if {$site ni $sites} {
      lappend sites $site
    }
  }
  set seeded [llength $sites]

  # Points left out get the place nearest to them
  set corners [list [list -$half_width -$row_pitch] [list $half_width -$row_pitch] \
                    [list -$half_width $row_pitch] [list $half_width $row_pitch]]
  set added 0
  set missed [missed_points $points $sites $corners $reach]
  while {[llength $missed] > 0} {
    lassign [lindex $missed 0] x y cx cy
    set site [nearest_place [list [expr {$x - $cx}] [expr {$y - $cy}]] $candidates]
    if {$site in $sites} {
      error "spares: the row point at [to_um $x] [to_um $y] lies beyond the reach of every place"
    }
    lappend sites $site
    incr added
    lassign $site sx sy
    set still {}
    foreach entry $missed {
      lassign $entry x y cx cy
      if {abs($sx + $cx - $x) + abs($sy + $cy - $y) > $reach} {
        lappend still $entry
      }
    }
    set missed $still
  }

  # Sites that no point needs, the last laid first
  set dropped 0
  set near [expr {$reach + $half_width + $row_pitch}]
  for {set index [expr {[llength $sites] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $sites $index] sx sy
    set nearby {}
    foreach point $points {
      lassign $point x y
      if {abs($x - $sx) + abs($y - $sy) <= $near} {
        lappend nearby $point
      }
    }
    set trial [lreplace $sites $index $index]
    if {[llength [missed_points $nearby $trial $corners $reach]] == 0} {
      set sites $trial
      incr dropped
    }
  }
  puts [format "spares: %d sites (%d laid out, %d added, %d dropped) reach %d row points within %.1f um" \
    [llength $sites] $seeded $added $dropped [llength $points] [to_um $reach]]
  return $sites
}

proc nearest_place {point places} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

# Points that some corner of every module misses, as {x y corner_x corner_y}
proc missed_points {points sites corners reach} {
  set missed {}
  foreach corner $corners {
    lassign $corner cx cy
    array unset buckets
    foreach site $sites {
      lassign $site x y
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      lappend buckets([expr {$x / $reach}],[expr {$y / $reach}]) $x $y
    }
    foreach point $points {
      lassign $point px py
      set bx [expr {$px / $reach}]
      set by [expr {$py / $reach}]
      set found 0
      foreach key [list $bx,$by [expr {$bx - 1}],$by [expr {$bx + 1}],$by $bx,[expr {$by - 1}] $bx,[expr {$by + 1}] \
                        [expr {$bx - 1}],[expr {$by - 1}] [expr {$bx + 1}],[expr {$by - 1}] \
                        [expr {$bx - 1}],[expr {$by + 1}] [expr {$bx + 1}],[expr {$by + 1}]] {
        if {![info exists buckets($key)]} {
          continue
        }
        foreach {x y} $buckets($key) {
          if {abs($x - $px) + abs($y - $py) <= $reach} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
      if {!$found} {
        lappend missed [list $px $py $cx $cy]
      }
    }
  }
  return $missed
}

# The three rows of a module's box lie in free spans that hold its whole width
proc module_fits {box by_row row_pitch} {
  lassign $box x1 y1 x2 y2
  for {set y $y1} {$y < $y2} {incr y $row_pitch} {
    if {![dict exists $by_row $y]} {
      return 0
    }
    set inside 0
    foreach piece [dict get $by_row $y] {
      lassign $piece sx1 sx2
      if {$sx1 <= $x1 && $sx2 >= $x2} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc box_hits_any {box boxes} {
  foreach other $boxes {
    if {[box_overlap $box $other] > 0} {
      return 1
    }
  }
  return 0
}

# SPARE MODULES
# A module is packed into three abutting rows around its site, in the order of spare_rows. Gates
# get their inputs from the module's own tie cells and keep their outputs open, and dont_touch
# holds them through repair. The flops take their domain's clock and clear and are stitched into
# the chains like any other flop, so they stay free for the tree builder.
proc insert_spare_module {index site clock_net reset_net} {
  lassign $site cx cy
  set name [format "spare_%02d" $index]

  set middle ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $cy && [$box yMax] > $cy && [$box xMin] <= $cx && [$box xMax] > $cx} {
      set middle $row
    }
  }
  if {$middle eq ""} {
    error "spares: site of $name lies on no row"
  }
  set row_box [$middle getBBox]
  set site_width [[$middle getSite] getWidth]
  set origin [$row_box xMin]
  set x_start [expr {$origin + (($cx - [um [expr {$::spare_module_width / 2.0}]] - $origin) / $site_width) * $site_width}]

  set cells {}
  set numbers {}
  set y [expr {[$row_box yMin] - [um $::row_height]}]
  foreach line $::spare_rows {
    set orient [spare_row_orient $y]
    set x $x_start
    foreach {kind count} $line {
      set master [[ord::get_db] findMaster [dict get $::spare_masters $kind]]
      for {set copy 0} {$copy < $count} {incr copy} {
        dict incr numbers $kind
        set key ${kind}_[dict get $numbers $kind]
        set inst [odb::dbInst_create $::block $master ${name}_$key]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set cells $key $inst
        incr x [$master getWidth]
      }
    }
    incr y [um $::row_height]
  }

  # Tie nets, named apart from their cells, since a netlist reader may not give a net and a cell one name
  foreach {tie loads} $::spare_ties {
    set tie_inst [dict get $cells $tie]
    set net [odb::dbNet_create $::block ${name}_${tie}_net]
    [$tie_inst findITerm [spare_output_pin $tie_inst]] connect $net
    foreach load $loads {
      lassign [split $load .] cell pin
      [[dict get $cells $cell] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }

  # Flops on their domain's clock and clear and on the scan enable; gates held
  dict for {key inst} $cells {
    if {[string match flop_* $key]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $reset_net
      [$inst findITerm SCE] connect [[find_port scan_en] getNet]
    } else {
      $inst setDoNotTouch 1
    }
  }
  return [dict values $cells]
}

proc spare_row_orient {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "spares: no row at [to_um $y]"
}

proc spare_output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "spares: [$inst getName] has no output"
}

# A domain's reset is the clear net that most of its flops share, leaving out the tie-high nets of the
# flops that have no reset
proc shared_clear {flops} {
  set counts {}
  foreach inst $flops {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL" && ![tie_net $net]} {
      dict incr counts $net
    }
  }
  set best ""
  set best_count 0
  dict for {net count} $counts {
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "spares: no clear net among [llength $flops] flops"
  }
  return [list $best $best_count]
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The place nearest a point where a module fits and no module stands yet
proc free_module_place {x y sites} {
  set width [um [expr {$::spare_module_width + 1.0}]]
  set height [expr {3 * [um $::row_height]}]
  set best ""
  set best_distance 0
  foreach place $::spare_candidates {
    lassign $place px py
    set taken 0
    foreach site $sites {
      lassign $site sx sy
      if {abs($px - $sx) < $width && abs($py - $sy) < $height} {
        set taken 1
        break
      }
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {!$taken && ($best eq "" || $distance < $best_distance)} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

proc insert_spares {report_file} {
  set domains {}
  set ports {}
  foreach inst [scan_flop_instances] {
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $ports $clock_net]} {
      dict set ports $clock_net [clock_source_port $clock_net]
    }
    dict lappend domains [dict get $ports $clock_net] $inst
  }
  set clear {}
  foreach port {clk pclk} {
    lassign [shared_clear [dict get $domains $port]] net count
    dict set clear $port $net
    puts "spares: $port clear [$net getName], $count of [llength [dict get $domains $port]] flops"
  }

  set report [open $report_file w]
  set sites [spare_sites]
  set domain_of {}
  foreach site $sites {
    lappend domain_of clk
  }

  # The APB side runs on pclk with a clear of its own, so one more module sits at the centre of the
  # pclk flops with its flops in that domain and in its chain.
  set x 0
  set y 0
  set pclk_flops [dict get $domains pclk]
  foreach inst $pclk_flops {
    lassign [$inst getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set place [free_module_place [expr {$x / [llength $pclk_flops]}] [expr {$y / [llength $pclk_flops]}] $sites]
  if {$place eq ""} {
    error "spares: no place for the pclk module"
  }
  lappend sites $place
  lappend domain_of pclk

  set cell_count 0
  foreach site $sites port $domain_of index [lsearch -all $sites *] {
    set cells [insert_spare_module $index $site [[find_port $port] getNet] [dict get $clear $port]]
    incr cell_count [llength $cells]
    puts $report [format "spare_%02d %.2f %.2f %d %s" $index [to_um [lindex $site 0]] [to_um [lindex $site 1]] \
      [llength $cells] $port]
  }
  close $report
  puts "spares: [llength $sites] modules, $cell_count cells, the last on pclk"
}

# REVISION TIE CELLS
# The tie-high and tie-low of each revision bit go beside the read-data register of that bit, so
# that a metal-only change rewires the bit over a few micrometres.
proc place_revision_ties {} {
  set registers {}
  set ties {}
  foreach inst [$::block getInsts] {
    set name [plain_name [$inst getName]]
    if {[regexp {^u_regs\.rdata_q\[(\d+)\]} $name - bit]} {
      dict set registers $bit $inst
    } elseif {[regexp {^u_regs\.u_revision\.bits\[(\d)\]\.u_(high|low)$} $name - bit side]} {
      dict lappend ties $bit $inst
    }
  }

  set placed 0
  for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $registers [expr {$bit + 8}]] || ![dict exists $ties $bit] || [llength [dict get $ties $bit]] != 2} {
      error "spares: revision bit $bit lacks its read-data register or one of its two tie cells"
    }
    set register [dict get $registers [expr {$bit + 8}]]
    lassign [$register getLocation] x y
    set x [expr {$x + [[$register getMaster] getWidth]}]
    foreach tie [dict get $ties $bit] {
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      incr x [[$tie getMaster] getWidth]
      incr placed
    }
  }
  puts "spares: $placed revision tie cells beside their read-data registers"
}
