# Close-up of an engineering change on the routed layout: the changed nets and the used spares
# highlighted over the placement, other wires hidden. Runs in the GUI's offscreen mode.
source [file join [file dirname [file normalize [info script]]] config.tcl]

set out_dir $::env(FLOW_OUT)
read_lef $tech_lef
read_lef $cell_lef
read_lef $ram_lef
read_def $out_dir/5_route.def
set block [ord::get_db_block]

proc report_lines {path} {
  set lines {}
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $source
  return $lines
}

set x1 ""
foreach line [report_lines $out_dir/reports/eco_nets.txt] {
  set name [string map {[ \\[ ] \\]} [lindex $line 0]]
  select -type Net -name $name -highlight 0
}
foreach line [report_lines $out_dir/reports/eco_spares.txt] {
  set inst [$block findInst [lindex $line 2]]
  select -type Inst -name [$inst getName] -highlight 1
}
# The box of the changed nets' cells, with a margin
foreach line [report_lines $out_dir/reports/eco_nets.txt] {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    continue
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
set dbu [$block getDefUnits]
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  {expr {double($value) / $dbu}}]
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width 900 {*}$options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(FLOW_PICTURE)]
exit
