source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/regions.tcl
source $flow_dir/scan.tcl

# OUTLINE
# The die is 1.7 times as wide as tall; the core height is a whole number of rows.
set rows [expr {int($core_height / $row_height)}]
set core_h [expr {$rows * $row_height}]
set die_h [expr {$core_h + 2 * $core_margin_y}]
set die_w [expr {round($die_aspect * $die_h * 100) / 100.0}]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [to_um [$found getWidth]]
  }
}
set core_w [expr {floor(($die_w - 2 * $core_margin_x) / $site_width) * $site_width}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_w}] [expr {$core_margin_y + $core_h}]]

dict for {layer grid} $tracks {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal [join $route_layers -]

# RAM PLACES
# Bank k is the RAM under Gram lane k; the coefficient RAM sits in the coefficient store.
set places {}
foreach inst [ram_instances] {
  set name [$inst getName]
  if {[regexp -nocase $coef_name_pattern $name]} {
    set key coef
  } elseif {[regexp -nocase $bank_name_pattern $name]} {
    set indices [regexp -all -inline {\[(\d+)\\?\]} $name]
    if {[llength $indices] != 2} {
      error "RAM $name: expected one bank index in its name"
    }
    set key bank[lindex $indices 1]
  } else {
    error "RAM $name belongs to neither a Gram lane nor the coefficient store"
  }
  if {[dict exists $places $key]} {
    error "RAMs [dict get $places $key] and $name both map to $key"
  }
  dict set places $key $name
}
if {[dict size $places] != [dict size $ram_places]} {
  error "found [dict size $places] RAMs ([dict keys $places]), expected [dict size $ram_places]"
}

set ram [[ord::get_db] findMaster $ram_master]
set ram_w [to_um [$ram getWidth]]
set ram_h [to_um [$ram getHeight]]
set core_x1 $core_margin_x
set core_x2 [expr {$core_margin_x + $core_w}]
set core_y1 $core_margin_y
set pair_rows [expr {($rows - 2 * $pair_gap_rows) / 3}]
set pair_pitch [expr {($pair_rows + $pair_gap_rows) * $row_height}]
set band_h [expr {$pair_rows * $row_height - 2 * $ram_h}]
if {$band_h < 2 * $row_height} {
  error "core height $core_h leaves no band between the RAMs of a pair"
}

# The top pair takes the rows that do not divide by three
proc pair_span {pair} {
  global core_y1 pair_pitch pair_rows row_height core_h
  set bottom [expr {$core_y1 + $pair * $pair_pitch}]
  set top [expr {$bottom + $pair_rows * $row_height}]
  if {$pair == 2} {
    set top [expr {$core_y1 + $core_h}]
  }
  return [list $bottom $top]
}

dict for {key name} $places {
  lassign [dict get $ram_places $key] stack pair position
  lassign [pair_span $pair] bottom top
  set x [expr {$stack eq "west" ? $core_x1 : $core_x2 - $ram_w}]
  if {$position eq "lower"} {
    place_macro -macro_name $name -location [list $x $bottom] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x [expr {$top - $ram_h}]] -orientation R0 -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "RAM %-7s %-5s pair %d %-5s %s" $key $stack $pair $position $name]
}

# KEEP-OUTS
# The RAM's Metal2 shapes end 0.025 um from its pinless edge, so abutting pairs would break
# Metal2 spacing: the gap between pairs is a hard placement blockage.
foreach stack {west east} {
  set x1 [expr {$stack eq "west" ? $core_x1 : $core_x2 - $ram_w - $ram_halo}]
  set x2 [expr {$stack eq "west" ? $core_x1 + $ram_w + $ram_halo : $core_x2}]
  for {set pair 0} {$pair < 2} {incr pair} {
    set y1 [lindex [pair_span $pair] 1]
    set y2 [lindex [pair_span [expr {$pair + 1}]] 0]
    if {$y2 - $y1 < $min_pair_gap} {
      error "gap of [expr {$y2 - $y1}] um between RAM pairs is under $min_pair_gap um"
    }
    odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]
  }
}
cut_rows -halo_width_x $ram_halo -halo_width_y $ram_halo

# PINS
source $flow_dir/pins.tcl

# SCAN FLOPS
scan_swap_flops

# REPORTS
set table [report_utilization "floorplan: utilization of the free area (cells not placed)" \
  $out_dir/reports/1_floorplan_util.rpt]
set cell_area [expr {[dict get $table core cells] / double($dbu) / $dbu}]
set ram_area [expr {[llength [ram_instances]] * $ram_w * $ram_h}]
set blocked_area [expr {([dict get $table core area] - [dict get $table core free]) / double($dbu) / $dbu - $ram_area}]

# Outline for the frozen design: cells at the target utilization of the core outside the RAMs.
# The core width follows its height through the aspect, so the height solves a quadratic.
set needed [expr {$cell_area / $target_utilization + $ram_area + $blocked_area}]
set linear [expr {2 * $die_aspect * $core_margin_y - 2 * $core_margin_x}]
set freeze_h [expr {(-$linear + sqrt($linear * $linear + 4 * $die_aspect * $needed)) / (2 * $die_aspect)}]
set summary [format "die %.2f x %.2f um (aspect %.4f), core %.2f x %.2f um, %d rows, bands %.2f um\n" \
  $die_w $die_h [expr {$die_w / $die_h}] $core_w $core_h $rows $band_h]
append summary [format "cell area %.0f um2, %.1f%% of the core outside the RAMs\n" \
  $cell_area [expr {100.0 * [dict get $table core cells] / [dict get $table core free]}]]
set freeze_die_h [expr {$freeze_h + 2 * $core_margin_y}]
append summary [format "core_height for %.0f%%: %.1f um (die %.2f mm2)" [expr {100 * $target_utilization}] \
  $freeze_h [expr {$die_aspect * $freeze_die_h * $freeze_die_h / 1e6}]]
puts $summary
set channel [open $out_dir/reports/1_floorplan_util.rpt a]
puts $channel $summary
close $channel

write_db $out_dir/1_floorplan.odb
