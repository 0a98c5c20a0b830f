# Deliberate bad input for the floorplan check (tests/floorplan_faults.sh): a copy of a stage's database whose
# buffers and inverters in one region are all swapped to the eight-fold drive, which is wider, so that the region's
# cell area exceeds its limit. Nothing else changes.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl
source $flow_dir/regions.tcl
read_db $::env(FLOW_CROWD_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set region $::env(FLOW_CROWD_REGION)
set regions [floorplan_regions]
if {![dict exists $regions $region]} {
  error "no region $region"
}
lassign [dict get $regions $region] x1 y1 x2 y2
set db [ord::get_db]
set wider [dict create buf [$db findMaster sg13g2_buf_8] inv [$db findMaster sg13g2_inv_8]]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_[124]$} $name -> kind] || ![$inst isPlaced] || [$inst isDoNotTouch]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
    $inst swapMaster [dict get $wider $kind]
    incr swapped
  }
}
puts "floorplan_crowd: $swapped cells of $region swapped to eight-fold drive"
write_db $::env(FLOW_CROWD_OUT)
