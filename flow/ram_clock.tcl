# RAM CLOCK OFFSET
# Runs in the clock-tree step once the tree stands and before timing repair, on placement estimates at the
# slow corner. The RAM clock pins leave the register tree for a branch of their own from the clock port, and
# the offset is then trimmed: a RAM that runs too far ahead gets a buffer in front of its clock pins, and if every RAM
# is short of the aim the register tree gets buffers behind its root.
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

# Clock pins by RAM, in the order of the RAM's clock pin names
proc clock_pins_by_ram {} {
  set by_ram {}
  foreach pin [ram_clock_pins] {
    dict lappend by_ram [get_full_name [get_cells -of_objects $pin]] $pin
  }
  return $by_ram
}

proc is_tree_buffer {inst} {
  return [expr {$inst ne "NULL" && [[$inst getMaster] getName] in $::clock_buffers}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# A tree buffer whose output net has lost its last load goes with that net, and so does each buffer above
# that the removal leaves without a load in turn. The root buffer stays.
proc remove_unloaded_buffers {net} {
  set removed {}
  while {$net ne "NULL" && ![net_has_load $net]} {
    set driver [net_driver $net]
    if {![is_tree_buffer $driver] || [$driver getName] eq $::root_name} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    lappend removed "[$driver getName] ([[$driver getMaster] getName])"
    foreach iterm [$driver getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
  return $removed
}

set block [ord::get_db_block]

# RAM BRANCH
# The tree buffers that drove RAM clock pins alone are removed with them, up the tree. The branch gets a tree of its
# own, which leaves the register tree as it stands. The tree builder sees one clock pin of each RAM, and the RAM's
# other clock pins then join that pin's net, so both pins of a RAM always share one leaf.
set port_net [$block findNet clk]
set root_buffer [get_cells -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
if {[llength $root_buffer] != 1} {
  error "ram_clock: the clk port drives [llength $root_buffer] cells, not the tree's root buffer alone"
}
set root_name [get_full_name $root_buffer]
set root_location [[$block findInst $root_name] getLocation]
set ram_net [odb::dbNet_create $block ram_clock]
$ram_net setSigType CLOCK
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ram_clock_buffer] ram_clock_root]
$branch_buffer setLocation [lindex $root_location 0] [expr {[lindex $root_location 1] + round(2 * $row_height * $dbu)}]
$branch_buffer setPlacementStatus PLACED
[$branch_buffer findITerm A] connect $port_net
[$branch_buffer findITerm X] connect $ram_net

# A clock pin that the netlist ties to a constant keeps its tie, and the clock reports flag it.
set ram_pins {}
set removed 0
dict for {ram pins} [clock_pins_by_ram] {
  set old_nets {}
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      puts "ram_clock: [get_full_name $pin] is not on the clock tree and keeps its net"
      continue
    }
    dict lappend ram_pins $ram $pin
    if {$net ni $old_nets} {
      lappend old_nets $net
    }
    $iterm disconnect
  }
  if {![dict exists $ram_pins $ram]} {
    error "ram_clock: no clock pin of $ram is on the clock tree"
  }
  [$block findITerm [get_full_name [lindex [dict get $ram_pins $ram] 0]]] connect $ram_net
  foreach net $old_nets {
    set buffers [remove_unloaded_buffers $net]
    if {[llength $buffers] > 0} {
      puts "ram_clock: $ram left [llength $buffers] tree buffers without a load, removed from the leaf up: [join $buffers {, }]"
    }
    incr removed [llength $buffers]
  }
}
puts "ram_clock: [llength [concat {*}[dict values $ram_pins]]] clock pins of [dict size $ram_pins] RAMs taken off the\
  register tree, $removed tree buffers left without a load removed"
clock_tree_synthesis -clk_nets ram_clock -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size
dict for {ram pins} $ram_pins {
  set leaf [[$block findITerm [get_full_name [lindex $pins 0]]] getNet]
  foreach pin [lrange $pins 1 end] {
    [$block findITerm [get_full_name $pin]] connect $leaf
  }
}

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
  dict for {ram pins} $ram_pins {
    set offset [expr {$mean - [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin}]]}]
    if {$offset > $ram_clock_offset + $tolerance} {
      incr padding
      insert_buffer -load_pins $pins -buffer_cell $ram_clock_trim_buffer \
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
dict for {ram pins} $ram_pins {
  set nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]
  if {[llength $nets] != 1} {
    error "ram_clock: the clock pins of $ram are on [llength $nets] nets ([join $nets {, }])"
  }
  set arrivals [lmap pin $pins {clock_arrival $pin}]
  foreach pin $pins arrival $arrivals {
    puts [format "ram_clock: %s at %.3f ns, %.3f ns ahead of the mean register arrival %.3f ns (aim %.3f)" \
      [get_full_name $pin] $arrival [expr {$mean - $arrival}] $mean $ram_clock_offset]
  }
  puts [format "ram_clock: %s clock pins on %s, %.1f ps apart" $ram [lindex $nets 0] \
    [expr {1000 * ([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]]
}
puts "ram_clock: $padding buffers in front of RAM pins, $delays behind the register tree's root"
