set input_db 2_pdn.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/regions.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/ties.tcl

# BAND MOUTHS
# Where the bands congest at their opening, a soft blockage there keeps the density down.
if {$band_mouth_blockage} {
  dict for {name box} [floorplan_regions] {
    if {![string match band_* $name]} {
      continue
    }
    lassign $box x1 y1 x2 y2
    if {[string match band_west_* $name]} {
      set x1 [expr {$x2 - [um $band_mouth_depth]}]
    } else {
      set x2 [expr {$x1 + [um $band_mouth_depth]}]
    }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    $blockage setMaxDensity $band_mouth_density
  }
}

# RAM-SIDE CELLS
# The cells that take a RAM's read data or drive its inputs are fenced into a strip of the band
# along its pin edge. Left free, the placer pulls some of them across the RAM into the next band,
# and the read data, which comes 6.4 ns after the clock, then misses its capture register. A fence
# keeps other cells out, so the strip is only as deep as its cells need at ram_side_density.
set regions [floorplan_regions]
set ram_index 0
foreach ram [ram_instances] {
  set ram_box [$ram getBBox]
  set pins_up [expr {[$ram getOrient] eq "MX"}]
  set band ""
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    set facing [expr {$pins_up ? $y1 == [$ram_box yMax] : $y2 == [$ram_box yMin]}]
    if {[string match band_* $name] && $facing && $x1 < [$ram_box xMax] && $x2 > [$ram_box xMin]} {
      set band $box
    }
  }
  if {$band eq ""} {
    error "RAM [$ram getName] faces no band"
  }

  set members {}
  set member_area 0.0
  foreach iterm [$ram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $ram_side_net_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $ram && ![[$inst getMaster] isBlock] && ![dict exists $members $inst]} {
        dict set members $inst 1
        set member_area [expr {$member_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      }
    }
  }

  lassign $band x1 y1 x2 y2
  set rows [whole_rows $x1 $y1 $x2 $y2]
  if {!$pins_up} {
    set rows [lreverse $rows]
  }
  lassign [lindex $rows 0] - - origin site_width
  set x1 [expr {$origin + int(ceil(double($x1 - $origin) / $site_width)) * $site_width}]
  set x2 [expr {$origin + int(floor(double($x2 - $origin) / $site_width)) * $site_width}]
  set row_area [expr {double($x2 - $x1) * ([lindex $rows 0 1] - [lindex $rows 0 0])}]
  set depth [expr {int(ceil($member_area / $ram_side_density / $row_area))}]
  set strip [lrange $rows 0 [expr {$depth - 1}]]
  set y1 [tcl::mathfunc::min {*}[lmap row $strip {lindex $row 0}]]
  set y2 [tcl::mathfunc::max {*}[lmap row $strip {lindex $row 1}]]

  set region [odb::dbRegion_create $block ram_side_$ram_index]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region ram_side_$ram_index]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts [format "RAM %s: %d cells in %d rows beside its pins" [$ram getName] [dict size $members] $depth]
  incr ram_index
}

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# SPARE CELLS
# Inserted once the logic has a place, so that their flops join the chains; they stay where they
# are put through the rest of the flow.
insert_spares $out_dir/reports/spare_sites.txt

# SCAN CHAINS
scan_stitch_chains $out_dir/reports/scan_chains.txt
scan_enable_tree
set_dont_touch [get_cells scan_enable_buffer_*]

# PORT BUFFERS
# Every port that switches meets a buffer of its own beside its pin.
buffer_ports -inputs -outputs
save_step 3_1_ports

# TIE NETS
split_tie_nets

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed
save_step 3_2_timing_driven

# REPAIR AND LEGALIZATION
place_revision_ties
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# OUTPUTS
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v

# REPORTS
report_utilization "placement: utilization of the free area" $out_dir/reports/3_place_util.rpt
estimate_parasitics -placement
set timing_report $out_dir/reports/3_place_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 >> $timing_report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_tns -digits 3

# Congestion of a trial global route; the route itself is not kept
global_route -allow_congestion -verbose
