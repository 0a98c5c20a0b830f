# SOUTH EDGE
# The sequencer's order, west to east: each lane's input bits, then its output bits, with the
# stream controls between lanes 3 and 4 so that the stall starts at the middle of the edge.
proc lane_pins {lane} {
  set pins {}
  foreach port {smp_in_data cln_out_data} {
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
      lappend pins "$port\[$bit\]"
    }
  }
  return $pins
}

proc bus_pins {port width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$port\[$bit\]"
  }
  return $pins
}

set south_pins {}
foreach lane {0 1 2 3} {
  lappend south_pins {*}[lane_pins $lane]
}
lappend south_pins smp_in_valid smp_in_sof cln_out_valid cln_out_sof cln_out_ready
foreach lane {4 5 6 7} {
  lappend south_pins {*}[lane_pins $lane]
}

set west_pins [list clk rst_n pclk presetn apb_psel apb_penable apb_pwrite \
  {*}[bus_pins apb_paddr 12] {*}[bus_pins apb_pwdata 32] {*}[bus_pins apb_prdata 32] \
  apb_pready apb_pslverr irq stim_pulse stim_train_end]

set east_pins [list test_mode scan_en {*}[bus_pins scan_in 16] {*}[bus_pins scan_out 16]]

proc snap_to_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# The south pins sit under the centre column, centred on it
set regions [floorplan_regions]
lassign [dict get $regions centre] centre_x1 centre_y1 centre_x2 centre_y2
set span [expr {([llength $south_pins] - 1) * $south_pin_pitch}]
set column_w [to_um [expr {$centre_x2 - $centre_x1}]]
if {$span > $column_w} {
  error "south pins need $span um, the centre column is $column_w um wide"
}
set x [expr {[to_um [expr {($centre_x1 + $centre_x2) / 2}]] - $span / 2}]
lassign [dict get $tracks $south_pin_layer] track_offset track_pitch
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $south_pin_layer -force_to_die_boundary \
    -location [list [snap_to_track $x $track_offset $track_pitch] 0]
  set x [expr {$x + $south_pin_pitch}]
}

# WEST AND EAST EDGES
# Side pins face a band, so that their wires reach the centre along it on Metal3 and Metal5.
lassign [dict get $tracks $side_pin_layer] - - track_offset track_pitch
set die [$block getDieArea]
foreach {side pins band} [list west $west_pins $west_pin_band east $east_pins $east_pin_band] {
  lassign [dict get $regions band_${side}_$band] - band_y1 - band_y2
  set span [expr {([llength $pins] - 1) * $side_pin_pitch}]
  if {$span > [to_um [expr {$band_y2 - $band_y1}]]} {
    error "$side pins need $span um, more than band $band is high"
  }
  set y [expr {[to_um [expr {($band_y1 + $band_y2) / 2}]] + $span / 2}]
  set edge_x [expr {$side eq "west" ? 0 : [to_um [$die xMax]]}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $side_pin_layer -force_to_die_boundary \
      -location [list $edge_x [snap_to_track $y $track_offset $track_pitch]]
    set y [expr {$y - $side_pin_pitch}]
  }
}

set listed [concat $south_pins $west_pins $east_pins]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [plain_name [$bterm getName]]] < 0 || [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin place: $unplaced"
}
