# RAM CLOCK OFFSET
# Runs in the clock-tree step once the tree stands and before timing repair, on placement estimates at the
# slow corner. The RAM clock pins leave the register tree for a branch of their own from the clock port, and
# the offset is then trimmed: a RAM that runs too far ahead gets buffers in front of its pin, and if every RAM
# is short of the aim the register tree gets buffers behind its root.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "ram_clock: no clk arrival at [get_full_name $pin]"
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::ram_master || [string match $::clock_gate_pattern $master]} {
      continue
    }
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc ram_clock_pins {} {
  return [get_pins -of_objects [get_cells * -filter "ref_name == $::ram_master"] -filter "lib_pin_name == A_CLK"]
}

set block [ord::get_db_block]

# RAM BRANCH
# The leaf buffers that drove the RAM pins alone are removed with them. The branch gets a tree of its own,
# which leaves the register tree as it stands.
set port_net [$block findNet clk]
set root_buffer [get_cells -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
if {[llength $root_buffer] != 1} {
  error "ram_clock: the clk port drives [llength $root_buffer] cells, not the tree's root buffer alone"
}
set root_location [[$block findInst [get_full_name $root_buffer]] getLocation]
set ram_net [odb::dbNet_create $block ram_clock]
$ram_net setSigType CLOCK
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ram_clock_buffer] ram_clock_root]
$branch_buffer setLocation [lindex $root_location 0] [expr {[lindex $root_location 1] + round(2 * $row_height * $dbu)}]
$branch_buffer setPlacementStatus PLACED
[$branch_buffer findITerm A] connect $port_net
[$branch_buffer findITerm X] connect $ram_net

foreach pin [ram_clock_pins] {
  set leaf_net [get_nets -of_objects $pin]
  set leaf_buffer [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
  set iterm [$block findITerm [get_full_name $pin]]
  $iterm disconnect
  $iterm connect $ram_net
  if {[llength [get_pins -of_objects $leaf_net -filter "direction == input"]] == 0} {
    set leaf [$block findInst [get_full_name $leaf_buffer]]
    foreach leaf_iterm [$leaf getITerms] {
      $leaf_iterm disconnect
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy [$block findNet [get_full_name $leaf_net]]
  }
}
clock_tree_synthesis -clk_nets ram_clock -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size

# TRIM
# A root delay moves every register by about 0.095 ns, so the trim adds them until the least offset is within
# 0.05 ns of the aim. A pad moves one RAM back by about 0.12 ns and is only given to a RAM more than 0.15 ns
# past the aim, which the RAM tree's own skew of about 20 ps never reaches, so the trim cannot swing back and
# forth.
set short 0.05
set tolerance 0.15
set padding 0
set delays 0
for {set pass 1} {$pass <= 12} {incr pass} {
  estimate_parasitics -placement
  set mean [mean_register_arrival]
  set least ""
  set changed 0
  foreach pin [ram_clock_pins] {
    set offset [expr {$mean - [clock_arrival $pin]}]
    if {$offset > $ram_clock_offset + $tolerance} {
      incr padding
      insert_buffer -load_pins $pin -buffer_cell $ram_clock_trim_buffer \
        -buffer_name ram_clock_pad_$padding -net_name ram_clock_pad_$padding
      incr changed
    }
    if {$least eq "" || $offset < $least} {
      set least $offset
    }
  }
  if {$changed == 0 && $least < $ram_clock_offset - $short} {
    incr delays
    set root_net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]
    set root_buffer [insert_buffer -net $root_net -buffer_cell $clock_root_buffer \
      -buffer_name clock_root_delay_$delays -net_name clock_root_delay_$delays]
    incr changed
  }
  puts [format "ram_clock: pass %d, mean register arrival %.3f ns, least RAM offset %.3f ns, %d changes" $pass $mean \
    $least $changed]
  if {$changed == 0} {
    break
  }
}

# ACHIEVED
estimate_parasitics -placement
set mean [mean_register_arrival]
foreach pin [ram_clock_pins] {
  set arrival [clock_arrival $pin]
  puts [format "ram_clock: %s at %.3f ns, %.3f ns ahead of the mean register arrival %.3f ns (aim %.3f)" \
    [get_full_name $pin] $arrival [expr {$mean - $arrival}] $mean $ram_clock_offset]
}
puts "ram_clock: $padding buffers in front of RAM pins, $delays behind the register tree's root"
