# ECO, step 1 of 3: reconnection on the release's routed database
# Reads the change file, chooses each spare by query, moves the pins and takes the wires off every net
# whose set of pins changes. Writes the reconnected layout as DEF for the routing step, and the spares
# and nets it changed.
source [file join [file dirname [file normalize [info script]]] config.tcl]

set base_dir $::env(FLOW_BASE)
set out_dir $::env(FLOW_OUT)
set change_file $::env(FLOW_ECO_CHANGES)
file mkdir $out_dir/reports
set_thread_count $::env(FLOW_THREADS)

# A Via1 onto a pin: its cut (um), and the longer side of its Metal2 pad
set pin_access_cut 0.19
set pin_access_pad 0.29

read_db $base_dir/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# CHANGE FILE
set spares {}
set edits {}
set registers {}
set listed_nets {}
set source [open $change_file]
foreach line [split [read $source] "\n"] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set rest [lrange $fields 1 end]
  switch -- [lindex $fields 0] {
    spare {
      if {[llength $rest] == 2} {
        lappend spares [list {*}$rest {} {}]
      } elseif {[llength $rest] == 6 && [lindex $rest 2] eq "clock" && [lindex $rest 4] eq "clear"} {
        lappend spares [list {*}[lrange $rest 0 1] [lindex $rest 3] [lindex $rest 5]]
      } else {
        error "eco: unparsed change line '$line'"
      }
    }
    input -
    move {
      if {[llength $rest] != 2} {
        error "eco: unparsed change line '$line'"
      }
      lappend edits [list [lindex $fields 0] {*}$rest]
    }
    output {
      if {[llength $rest] < 2} {
        error "eco: unparsed change line '$line'"
      }
      lappend edits [list output [lindex $rest 0] [lindex $rest 1] [lrange $rest 2 end]]
    }
    register {
      if {[llength $rest] != 2} {
        error "eco: unparsed change line '$line'"
      }
      lappend registers $rest
    }
    nets {
      lappend listed_nets {*}$rest
    }
    default {
      error "eco: unparsed change line '$line'"
    }
  }
}
close $source
set labels [lmap spare $spares {lindex $spare 0}]

# NAMES
# Registers go by their RTL name, the part of the instance name before the synthesis suffix '$'
set register_instances [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set dollar [string first {$} $name]
  if {$dollar > 0} {
    dict lappend register_instances [string map {\\ {}} [string range $name 0 [expr {$dollar - 1}]]] $inst
  }
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {[dict exists $::register_instances $name]} {
    set found [dict get $::register_instances $name]
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
  }
  error "eco: no instance or register $name"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc inst_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# SPARE CELLS
# A spare is free while each input sits on a tie net of its own module and, for a gate, its output
# drives nothing; a flop's output drives only its scan successor.
proc tie_net_of {net module} {
  return [expr {$net ne "NULL" && [string match ${module}_tie_*_net [$net getName]]}]
}

proc spare_is_free {inst module kind} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {$kind eq "flop"} {
      if {$pin eq "D" && ![tie_net_of $net $module]} {
        return 0
      }
      if {$pin eq "Q" && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {$load ne $iterm && [[$load getMTerm] getName] ne "SCD"} {
            return 0
          }
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {![tie_net_of $net $module]} {
      return 0
    }
  }
  return 1
}

# The net's root through buffers and inverters, with the number of inversions, as {driver parity};
# a port gives {port:NAME parity}
proc net_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port:[$bterm getName] $parity]
      }
    }
    set driver [net_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master - kind]} {
      if {$kind eq "inv"} {
        set parity [expr {1 - $parity}]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list [$inst getName]/[[$driver getMTerm] getName] $parity]
  }
  error "eco: net [$net getName] has a buffer chain over 64 deep"
}

set spare_kinds [dict keys $spare_masters]
proc spare_candidates {kind} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^(spare_\\d+)_${kind}_\\d+\$" [$inst getName] - module]} {
      if {[[$inst getMaster] getName] ne [dict get $::spare_masters $kind]} {
        error "eco: [$inst getName] is not a [dict get $::spare_masters $kind]"
      }
      lappend found [list $inst $module]
    }
  }
  return $found
}

# The pins that a spare joins: for an input, the driver of the net it reads (or the spare that drives
# it, once chosen); for an output, its loads (or the spares that read it, once chosen)
proc joined_points {label} {
  set points {}
  foreach edit $::edits {
    lassign $edit kind pin target loads
    lassign [split $pin /] owner
    if {$kind eq "input" && $owner eq $label} {
      if {[string first / $target] > 0} {
        lassign [split $target /] source_label
        if {[dict exists $::chosen $source_label]} {
          lappend points [centre [dict get $::chosen $source_label]]
        }
      } else {
        lappend points [centre [[net_driver [find_net $target]] getInst]]
      }
    } elseif {$kind eq "input" && [string first / $target] > 0 && [lindex [split $target /] 0] eq $label} {
      if {[dict exists $::chosen $owner]} {
        lappend points [centre [dict get $::chosen $owner]]
      }
    } elseif {$kind eq "output" && $owner eq $label} {
      foreach load $loads {
        lassign [split $load /] load_inst
        lappend points [centre [find_instance $load_inst]]
      }
    }
  }
  return $points
}

# PIN ACCESS
# A spare pin that another net's Metal2 wire covers can only be reached through that wire, and the
# routing step holds every other wire. A candidate is taken only if each pin that the change uses has a
# point where a Via1 lands with Metal2 spacing to every other net's Metal2 shape.
set wire_boxes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    lappend wire_boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set metal2 [[ord::get_db_tech] findLayer Metal2]
set via_reach [expr {round(($pin_access_pad / 2.0) * $dbu) + [$metal2 getSpacing]}]

proc metal2_near {inst own_nets} {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $::dbu}]
  set y1 [expr {[$box yMin] - $::dbu}]
  set x2 [expr {[$box xMax] + $::dbu}]
  set y2 [expr {[$box yMax] + $::dbu}]
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach entry $::wire_boxes {
    lassign $entry net wx1 wy1 wx2 wy2
    if {$wx2 < $x1 || $wx1 > $x2 || $wy2 < $y1 || $wy1 > $y2 || $net in $own_nets} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        set shape_box [$shape getBox]
        set ox [expr {[$shape_box xMin] - [$via_box xMin]}]
        set oy [expr {[$shape_box yMin] - [$via_box yMin]}]
        foreach via_shape [$via getBoxes] {
          if {[$via_shape getTechLayer] eq $::metal2} {
            lappend found [list [expr {$ox + [$via_shape xMin]}] [expr {$oy + [$via_shape yMin]}] \
              [expr {$ox + [$via_shape xMax]}] [expr {$oy + [$via_shape yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $::metal2} {
        set shape_box [$shape getBox]
        lappend found [list [$shape_box xMin] [$shape_box yMin] [$shape_box xMax] [$shape_box yMax]]
      }
    }
  }
  return $found
}

# Pin boxes on Metal1 in the layout, for the N and FS rows of the spare modules
proc pin_boxes {inst pin} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set gx1 [$geometry xMin]
      set gx2 [$geometry xMax]
      set gy1 [$geometry yMin]
      set gy2 [$geometry yMax]
      switch -- [$inst getOrient] {
        R0 {
          lappend boxes [list [expr {[$box xMin] + $gx1}] [expr {[$box yMin] + $gy1}] \
            [expr {[$box xMin] + $gx2}] [expr {[$box yMin] + $gy2}]]
        }
        MX {
          lappend boxes [list [expr {[$box xMin] + $gx1}] [expr {[$box yMin] + $height - $gy2}] \
            [expr {[$box xMin] + $gx2}] [expr {[$box yMin] + $height - $gy1}]]
        }
        default {
          error "eco: [$inst getName] stands in orientation [$inst getOrient]"
        }
      }
    }
  }
  return $boxes
}

proc pin_reachable {inst pin obstacles} {
  set step [expr {$::dbu / 20}]
  set half [expr {round($::pin_access_cut / 2.0 * $::dbu)}]
  foreach box [pin_boxes $inst $pin] {
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 + $half}]} {$x <= $x2 - $half} {incr x $step} {
      for {set y [expr {$y1 + $half}]} {$y <= $y2 - $half} {incr y $step} {
        set clear 1
        foreach obstacle $obstacles {
          lassign $obstacle ox1 oy1 ox2 oy2
          if {$ox2 > $x - $::via_reach && $ox1 < $x + $::via_reach && $oy2 > $y - $::via_reach && $oy1 < $y + $::via_reach} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return 1
        }
      }
    }
  }
  return 0
}

# The pins of a spare that the change joins
proc used_pins {label} {
  set pins {}
  foreach edit $::edits {
    lassign $edit kind pin target loads
    lassign [split $pin /] owner pin_name
    if {$owner eq $label} {
      lappend pins $pin_name
    }
    if {$kind eq "input" && [string first / $target] > 0} {
      lassign [split $target /] source_label source_pin
      if {$source_label eq $label} {
        lappend pins $source_pin
      }
    }
  }
  return [lsort -unique $pins]
}

set chosen [dict create]
set spare_report [open $out_dir/reports/eco_spares.txt w]
puts $spare_report "# label kind instance master x_um y_um distance_um (cell origin; distance from its centre to the centroid of the pins it joins)"
foreach spare $spares {
  lassign $spare label kind clock_port clear_register
  if {$kind ni $spare_kinds} {
    error "eco: $label: no spare kind $kind"
  }
  set points [joined_points $label]
  if {$points eq ""} {
    error "eco: $label joins no pin of a placed cell"
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $points]}]
  set target_y [expr {$sum_y / [llength $points]}]
  if {$clear_register ne ""} {
    set clear_root [net_root [[inst_pin [find_instance $clear_register] RESET_B] getNet]]
  }
  set best ""
  set ranked {}
  set refused {}
  foreach candidate [lsort -index 1 [spare_candidates $kind]] {
    lassign $candidate inst module
    if {$inst in [dict values $chosen] || ![spare_is_free $inst $module $kind]} {
      continue
    }
    if {$clock_port ne ""} {
      set clock_root [net_root [[inst_pin $inst CLK] getNet]]
      if {$clock_root ne [list port:$clock_port 0] || [net_root [[inst_pin $inst RESET_B] getNet]] ne $clear_root} {
        lappend refused [$inst getName]
        continue
      }
    }
    lassign [centre $inst] x y
    lappend ranked [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $inst]
  }
  set blocked {}
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance inst
    set own_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in [used_pins $label]} {
        lappend own_nets [$iterm getNet]
      }
    }
    set obstacles [metal2_near $inst $own_nets]
    set reachable 1
    foreach pin [used_pins $label] {
      if {![pin_reachable $inst $pin $obstacles]} {
        set reachable 0
        lappend blocked [$inst getName]/$pin
        break
      }
    }
    if {$reachable} {
      set best $entry
      break
    }
  }
  if {$blocked ne ""} {
    puts "eco: $label: nearer spares left out, a pin under another net's Metal2: [join $blocked { }]"
  }
  if {$best eq ""} {
    error "eco: no free spare $kind for $label"
  }
  lassign $best distance inst
  dict set chosen $label $inst
  set origin [$inst getLocation]
  puts $spare_report [format "%s %s %s %s %.2f %.2f %.1f" $label $kind [$inst getName] [[$inst getMaster] getName] \
    [um [lindex $origin 0]] [um [lindex $origin 1]] [um $distance]]
  puts "eco: $label = [$inst getName], [format %.1f [um $distance]] um from the pins it joins"
  if {$refused ne ""} {
    puts "eco: $label: [llength $refused] free flops on another clock or clear left out: [join $refused { }]"
  }
}
close $spare_report

# RECONNECTION
proc pin_ref {ref} {
  lassign [split $ref /] owner pin
  if {[dict exists $::chosen $owner]} {
    return [inst_pin [dict get $::chosen $owner] $pin]
  }
  return [inst_pin [find_instance $owner] $pin]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [list $net [net_pins $net]]
  }
}

# Spare gates and tie nets are dont_touch, so that no repair uses them: lifted for the edit alone
proc move_pin {iterm net} {
  touch [$iterm getNet]
  touch $net
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

foreach edit $edits {
  lassign $edit kind pin target loads
  set iterm [pin_ref $pin]
  switch -- $kind {
    input {
      if {[string first / $target] > 0} {
        set net [[pin_ref $target] getNet]
        if {$net eq "NULL"} {
          error "eco: $target has no net for $pin"
        }
      } else {
        set net [find_net $target]
      }
      move_pin $iterm $net
    }
    output {
      if {[$block findNet $target] ne "NULL"} {
        error "eco: net $target exists already"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "eco: $pin drives [[$iterm getNet] getName] already"
      }
      set net [odb::dbNet_create $block $target]
      dict set touched $target [list $net {}]
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $held
      foreach load $loads {
        move_pin [pin_ref $load] $net
      }
    }
    move {
      move_pin $iterm [find_net $target]
    }
  }
}

# Every net whose set of pins changed, against the change file's list
# Names as the change file gives them, without the escapes of the database
set changed {}
dict for {name entry} $touched {
  lassign $entry net before
  if {[net_pins $net] ne $before} {
    lappend changed [string map {\\ {}} $name]
    dict set touched [string map {\\ {}} $name] $entry
  }
}
set missing [lsort [lmap name $changed {expr {$name in $listed_nets ? [continue] : $name}}]]
set extra [lsort [lmap name $listed_nets {expr {$name in $changed ? [continue] : $name}}]]
if {$missing ne "" || $extra ne ""} {
  error "eco: nets whose pins change but are not listed: {$missing}; listed but unchanged: {$extra}"
}
foreach register $registers {
  lassign $register label name
  if {![dict exists $chosen $label]} {
    error "eco: register $name names no spare $label"
  }
}

# Layers of a net's wire, from its shapes
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set net_report [open $out_dir/reports/eco_nets.txt w]
puts $net_report "# net pins_before pins_after layers_before (the release's wire, taken off for routing)"
foreach name [lsort $changed] {
  lassign [dict get $touched $name] net before
  set layers [wire_layers $net]
  puts $net_report [format "%s %d %d %s" $name [llength $before] [llength [net_pins $net]] \
    [expr {$layers eq "" ? "-" : [join $layers ,]}]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $name: [llength $before] pins before, [llength [net_pins $net]] after, wire taken off ([join $layers ,])"
}
close $net_report

set map_report [open $out_dir/reports/eco_registers.txt w]
foreach register $registers {
  lassign $register label name
  puts $map_report "[[dict get $chosen $label] getName] $name"
}
close $map_report

write_def $out_dir/5_eco_connect.def
