# ECO, step 2 of 3: routing of the changed nets alone
# A scratch session on the reconnected DEF. Every net outside the change becomes special, so that
# neither router touches it, and its wires within reach of the change stay as fixed obstructions.
# Only the changed nets are routed; the next step takes their wiring and nothing else.
source [file join [file dirname [file normalize [info script]]] config.tcl]

set out_dir $::env(FLOW_OUT)

# The changed nets go on Metal2 to Metal4; the wires of every other net within eco_route_margin um of
# their pins stand as obstructions.
set eco_route_layers {Metal2 Metal4}
set eco_route_margin 20.0
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $ram_lef
read_def $out_dir/5_eco_connect.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set changed {}
set source [open $out_dir/reports/eco_nets.txt]
foreach line [split [read $source] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend changed [lindex $line 0]
  }
}
close $source

# The reach: the box of every pin of the changed nets, widened by eco_route_margin
set x1 ""
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the reconnected layout"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: changed net $name still has wires"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set margin [expr {round($eco_route_margin * $dbu)}]
set x1 [expr {$x1 - $margin}]
set y1 [expr {$y1 - $margin}]
set x2 [expr {$x2 + $margin}]
set y2 [expr {$y2 + $margin}]
puts [format "eco: reach %.1f %.1f %.1f %.1f um" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

proc obstruct {layer box_x1 box_y1 box_x2 box_y2} {
  if {$box_x2 < $::x1 || $box_x1 > $::x2 || $box_y2 < $::y1 || $box_y1 > $::y2} {
    return 0
  }
  odb::dbObstruction_create $::block $layer $box_x1 $box_y1 $box_x2 $box_y2
  return 1
}

# HELD NETS
set held 0
set obstructions 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [string map {\\ {}} [$net getName]] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {!([$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2)} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          # The via's origin, from its placed box and its own box
          set via_box [$via getBBox]
          set shape_box [$shape getBox]
          set ox [expr {[$shape_box xMin] - [$via_box xMin]}]
          set oy [expr {[$shape_box yMin] - [$via_box yMin]}]
          foreach via_shape [$via getBoxes] {
            incr obstructions [obstruct [$via_shape getTechLayer] [expr {$ox + [$via_shape xMin]}] \
              [expr {$oy + [$via_shape yMin]}] [expr {$ox + [$via_shape xMax]}] [expr {$oy + [$via_shape yMax]}]]
          }
        } else {
          set shape_box [$shape getBox]
          incr obstructions [obstruct [$shape getTechLayer] [$shape_box xMin] [$shape_box yMin] \
            [$shape_box xMax] [$shape_box yMax]]
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held, $obstructions obstructions from their wires within reach, [llength $changed] nets to route"

# ROUTING
lassign $eco_route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out_dir/reports/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_def $out_dir/5_eco_routed.def
