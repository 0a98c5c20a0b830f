# SKEW TRIM
# The tree is balanced on placement estimates, which read the register clock 0.07 to 0.26 ns later than the
# routed extraction, by an amount that differs from branch to branch. So the routed tree is measured on the
# extraction, and each leaf whose registers arrive more than skew_trim_aim ahead of the latest register gets one
# buffer in front of its driver, or two where one leaves it short of that limit. The leaf's registers lose that delay
# on their outgoing setup paths and their incoming hold paths. A leaf that then misses the hold guard takes a smaller step (a smaller driver) where one
# passes both guards, and else keeps the buffer and gets a hold fix on each input that misses; only a leaf without
# the setup slack for any step is left as it is, and so is a leaf that a clock gate drives, since a buffer there
# would move the gate's clock pin. The RAM offset is set on the same extraction first, and the stage stops if an
# offset ends outside its window or the skew over its bound.
proc leaf_arrivals {} {
  set leaves {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::ram_master || [string match $::clock_gate_pattern $master]} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [clock_arrival $pin]
  }
  return $leaves
}

proc arrival_range {leaves} {
  set times [concat {*}[dict values $leaves]]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc leaf_slack {net kind} {
  set least ""
  foreach clock_pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction == [dict get {setup output hold input} $kind]"] {
      if {$pin eq $clock_pin} {
        continue
      }
      set slack [get_property $pin [dict get {setup slack_max hold slack_min} $kind]]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        continue
      }
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
}

proc ram_offsets {} {
  set leaves [leaf_arrivals]
  set times [concat {*}[dict values $leaves]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets {}
  foreach pin [ram_clock_pins] {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      dict set offsets [get_full_name [get_cells -of_objects $pin]] [expr {$mean - [clock_arrival $pin]}]
    }
  }
  return $offsets
}

proc offset_range {offsets} {
  set values [dict values $offsets]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The tree buffer size for a new buffer that brings the offsets' middle, or one RAM's offset, nearest the window's
proc best_size {buffer {ram ""}} {
  set best ""
  set middle [expr {($::ram_offset_low + $::ram_offset_high) / 2.0}]
  foreach cell $::clock_buffers {
    replace_cell $buffer $cell
    set offsets [ram_offsets]
    if {$ram eq ""} {
      lassign [offset_range $offsets] least most
      set distance [expr {abs(($least + $most) / 2.0 - $middle)}]
    } else {
      set distance [expr {abs([dict get $offsets $ram] - $middle)}]
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cell $distance]
    }
  }
  replace_cell $buffer [lindex $best 0]
  return [lindex $best 0]
}

proc leaf_clock_pins {net} {
  return [get_pins -of_objects [get_nets $net] -filter "lib_pin_name == CLK"]
}

# Passed, with the leaf's worst setup slack on its outputs and hold slack on its inputs, after a change
proc leaf_guards {net} {
  set setup [leaf_slack $net setup]
  set hold [leaf_slack $net hold]
  set passed [expr {($setup eq "" || $setup >= $::skew_trim_setup_guard) && ($hold eq "" || $hold >= $::skew_trim_hold_guard)}]
  return [list $passed $setup $hold]
}

# Delay cells in front of each input of the leaf's registers whose hold slack is under the guard, one at a time and
# from the smallest, while the input keeps the setup guard; returns the new cells, or "" if an input stays short
proc hold_fix {net} {
  set added {}
  foreach clock_pin [leaf_clock_pins $net] {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$pin eq $clock_pin} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold eq "INF" || abs($hold) > 1e20 || $hold >= $::skew_trim_hold_guard} {
        continue
      }
      set fixed 0
      foreach step [lrange $::skew_trim_hold_cells 0 end] {
        insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell $step -buffer_name skew_trim_hold \
          -net_name skew_trim_hold
        set fix [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        lappend added [get_full_name $fix] [get_full_name [get_nets -of_objects $pin]] \
          [get_full_name [get_nets -of_objects [get_pins -of_objects $fix -filter "direction == input"]]]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$setup < $::skew_trim_setup_guard} {
          return ""
        }
        if {$hold >= $::skew_trim_hold_guard} {
          set fixed 1
          break
        }
      }
      if {!$fixed} {
        return ""
      }
    }
  }
  return $added
}

# Worst hold slack of the paths from the input ports into clk registers, with the mean register arrival that the port budgets count
# from when the constraints were last read
proc port_hold {} {
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {
    expr {[llength [get_clocks -quiet [get_full_name $port]]] ? "" : [get_full_name $port]}}] ""]
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -sort_by_slack] {
    if {[get_full_name [get_property $path endpoint_clock]] eq "clk"} {
      return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  error "skew_trim: no hold path from an input port to a clk register"
}

proc mean_arrival {} {
  set times [concat {*}[dict values [leaf_arrivals]]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

extract_parasitics -for_timing -ext_model_file $rc_rules
set trim_report [open $out_dir/reports/5_route_skew_trim.rpt w]
global_route -start_incremental
set new_buffers {}
set touched {}

# RAM CLOCK OFFSET
# The offset is aimed on placement estimates, which read it 0.06 to 0.14 ns longer than the routed extraction. A
# window missed below gets a buffer behind the register tree's root, which delays every register, and a RAM above the
# window a buffer in front of both its clock pins. Each takes the tree buffer size that centres the offsets best.
set offsets [ram_offsets]
lassign [offset_range $offsets] least most
puts $trim_report [format "RAM offsets before: %.3f to %.3f ns, window %.3f to %.3f ns" $least $most $ram_offset_low \
  $ram_offset_high]
if {$least < $ram_offset_low} {
  set root_buffer [get_cells -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
    -filter "name != ram_clock_root"]
  if {[llength $root_buffer] != 1} {
    error "skew_trim: the clk port drives [llength $root_buffer] register tree roots"
  }
  set root_net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]
  set root_loads [get_full_name $root_net]
  set mean_before [mean_arrival]
  lassign [port_hold] hold_before start_before end_before
  insert_buffer -net $root_net -buffer_cell $clock_root_buffer -buffer_name skew_trim_root -net_name skew_trim_root
  set root_delay [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == input"]]
  set cell [best_size [get_full_name $root_delay]]
  dict set new_buffers [get_full_name $root_delay] 1
  lappend touched $root_loads [get_full_name [get_nets -of_objects [get_pins -of_objects $root_delay -filter "direction == output"]]]
  lassign [offset_range [ram_offsets]] least most
  puts $trim_report [format "RAM offsets: %s (%s) behind the register root, %.3f to %.3f ns" [get_full_name $root_delay] $cell \
    $least $most]

  # Port paths against their reference: the root buffer moves every register and so the mean arrival that the port
  # budgets count from. Hold from the ports is read with the old reference and again with the constraints read anew.
  lassign [port_hold] hold_old_reference start_old end_old
  read_constraints_with_tree
  set mean_after [mean_arrival]
  lassign [port_hold] hold_after start_after end_after
  puts $trim_report [format "port hold: mean register arrival %.3f ns, worst hold from a port %+.3f ns (%s to %s)" \
    $mean_before $hold_before $start_before $end_before]
  puts $trim_report [format "port hold: with the root buffer on the same reference %+.3f ns (%s to %s)" \
    $hold_old_reference $start_old $end_old]
  puts $trim_report [format "port hold: with the root buffer, mean %.3f ns (moved %+.3f ns) and the budgets counted from it, %+.3f ns (%s to %s)" \
    $mean_after [expr {$mean_after - $mean_before}] $hold_after $start_after $end_after]
} else {
  puts $trim_report "port hold: no root buffer, the RAM offsets start within their window"
}
foreach ram [dict keys $offsets] {
  if {[dict get [ram_offsets] $ram] <= $ram_offset_high} {
    continue
  }
  set pins {}
  foreach pin [ram_clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] eq $ram} {
      lappend pins $pin
    }
  }
  set ram_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]

  # Another size of the driver of the RAM's leaf, which may clock a second RAM, first, then a pad
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $ram_net] -filter "direction == output"]]
  set original [get_property $driver ref_name]
  set leaf_rams [lsort -unique [lmap pin [get_pins -of_objects [get_nets $ram_net] -filter "direction == input"] {
    get_full_name [get_cells -of_objects $pin]}]]
  set middle [expr {($ram_offset_low + $ram_offset_high) / 2.0}]
  set best ""
  if {$original in $clock_buffers && [llength [lsearch -all -inline -not -exact [lmap name $leaf_rams {
      dict exists $offsets $name}] 1]] == 0} {
    foreach cell $skew_trim_sizes {
      replace_cell [get_full_name $driver] $cell
      set trimmed_offsets [ram_offsets]
      set values [lmap name $leaf_rams {dict get $trimmed_offsets $name}]
      set distance [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $middle)}]
      if {[tcl::mathfunc::min {*}$values] >= $ram_offset_low && [tcl::mathfunc::max {*}$values] <= $ram_offset_high &&
          ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $cell [dict get $trimmed_offsets $ram] $distance]
      }
    }
    replace_cell [get_full_name $driver] [expr {$best eq "" ? $original : [lindex $best 0]}]
  }
  if {$best ne ""} {
    dict set new_buffers [get_full_name $driver] 1
    lappend touched $ram_net [get_full_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]]
    puts $trim_report [format "RAM offsets: %s from %s to %s in front of %s, now %.3f ns ahead" [get_full_name $driver] \
      $original [lindex $best 0] $ram [lindex $best 1]]
    continue
  }
  insert_buffer -load_pins $pins -buffer_cell $ram_clock_trim_buffer -buffer_name skew_trim_ram -net_name skew_trim_ram
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
  [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]] setSigType CLOCK
  set cell [best_size [get_full_name $pad] $ram]
  dict set new_buffers [get_full_name $pad] 1
  lappend touched $ram_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  puts $trim_report [format "RAM offsets: %s (%s) in front of %s, now %.3f ns ahead" [get_full_name $pad] $cell $ram \
    [dict get [ram_offsets] $ram]]
}

# LEAVES
set leaves [leaf_arrivals]
lassign [arrival_range $leaves] registers least latest
set early_limit [expr {$latest - $skew_trim_aim}]
puts $trim_report [format "before: %d registers from %.3f to %.3f ns, skew %.3f ns; leaves earlier than %.3f ns are trimmed" \
  $registers $least $latest [expr {$latest - $least}] $early_limit]

set trimmed {}
dict for {net times} $leaves {
  set earliest [tcl::mathfunc::min {*}$times]
  if {$earliest >= $early_limit} {
    continue
  }
  set driver_pin [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set driver [get_cells -of_objects $driver_pin]
  set driver_name [get_full_name $driver]
  if {[get_property $driver ref_name] ni $clock_buffers} {
    puts $trim_report [format "kept: %s (%s, %s), %d registers at %.3f ns, driven by no tree buffer" $net $driver_name \
      [get_property $driver ref_name] [llength $times] $earliest]
    continue
  }
  set input_pin [get_pins -of_objects $driver -filter "direction == input"]
  if {[llength $input_pin] != 1} {
    error "skew_trim: $driver_name has [llength $input_pin] input pins"
  }
  set driver_inst [$block findInst $driver_name]
  set parent [get_full_name [get_nets -of_objects $input_pin]]
  set parent_net [$block findNet $parent]
  insert_buffer -load_pins [list [get_full_name $input_pin]] -buffer_cell $skew_trim_buffer \
    -buffer_name skew_trim -net_name skew_trim
  set new_net [get_full_name [get_nets -of_objects $input_pin]]
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $new_net] -filter "direction == output"]]]
  [$block findNet $new_net] setSigType CLOCK
  lassign [leaf_guards $net] passed setup hold
  if {$passed} {
    dict set new_buffers $buffer 1
    lappend touched $parent $new_net

    # A leaf that one buffer leaves short of the limit takes a second one in front of it, kept only if the leaf
    # still meets both guards
    set steps $buffer
    set arrival [tcl::mathfunc::min {*}[lmap pin [leaf_clock_pins $net] {clock_arrival $pin}]]
    if {$arrival < $early_limit} {
      set buffer_input [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
      insert_buffer -load_pins [list [get_full_name $buffer_input]] -buffer_cell $skew_trim_buffer \
        -buffer_name skew_trim -net_name skew_trim
      set second_net [get_full_name [get_nets -of_objects $buffer_input]]
      set second [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $second_net] -filter "direction == output"]]]
      [$block findNet $second_net] setSigType CLOCK
      if {[lindex [leaf_guards $net] 0]} {
        set steps "$buffer and $second"
        dict set new_buffers $second 1
        lappend touched $second_net
      } else {
        set second_inst [$block findInst $second]
        foreach term {A X} {
          [$second_inst findITerm $term] disconnect
        }
        odb::dbInst_destroy $second_inst
        odb::dbNet_destroy [$block findNet $second_net]
        [[$block findInst $buffer] findITerm A] connect $parent_net
      }
    }
    lappend trimmed [list $net $driver_name [llength $times] $earliest $steps]
    continue
  }
  set buffer_setup $setup
  set buffer_hold $hold

  # Without the slack for a buffer, the buffer comes out again and a smaller driver is tried
  set buffer_inst [$block findInst $buffer]
  foreach term {A X} {
    [$buffer_inst findITerm $term] disconnect
  }
  odb::dbInst_destroy $buffer_inst
  odb::dbNet_destroy [$block findNet $new_net]
  [$driver_inst findITerm A] connect $parent_net
  set original [get_property $driver ref_name]
  set best ""
  foreach cell $skew_trim_sizes {
    if {$cell eq $original} {
      continue
    }
    replace_cell $driver_name $cell
    set arrival [tcl::mathfunc::min {*}[lmap pin [leaf_clock_pins $net] {clock_arrival $pin}]]
    if {[lindex [leaf_guards $net] 0] && $arrival > $earliest && $arrival < $latest &&
        ($best eq "" || $arrival > [lindex $best 1])} {
      set best [list $cell $arrival]
    }
  }
  if {$best eq ""} {
    replace_cell $driver_name $original
    # With the setup guard met, the buffer goes back in and the inputs that miss the hold guard get a hold fix
    if {$buffer_setup eq "" || $buffer_setup >= $skew_trim_setup_guard} {
      set driver_input [get_pins -of_objects [get_cells $driver_name] -filter "direction == input"]
      insert_buffer -load_pins [list [get_full_name $driver_input]] -buffer_cell $skew_trim_buffer \
        -buffer_name skew_trim -net_name skew_trim
      set new_net [get_full_name [get_nets -of_objects $driver_input]]
      set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $new_net] -filter "direction == output"]]]
      [$block findNet $new_net] setSigType CLOCK
      set fixes [hold_fix $net]
      if {$fixes ne "" && [lindex [leaf_guards $net] 0]} {
        lappend trimmed [list $net $driver_name [llength $times] $earliest "$buffer and [expr {[llength $fixes] / 3}] hold fixes"]
        dict set new_buffers $buffer 1
        lappend touched $parent $new_net
        foreach {fix load_net drive_net} $fixes {
          dict set new_buffers $fix 1
          lappend touched $load_net $drive_net
        }
        continue
      }
      error "skew_trim: leaf $net misses the hold guard ($buffer_hold ns with a buffer) and neither a smaller driver\
        nor a hold fix on its inputs meets both guards"
    }
    puts $trim_report [format "kept: %s (%s), %d registers at %.3f ns, setup slack %s, hold slack %s with a buffer" $net \
      $driver_name [llength $times] $earliest $buffer_setup $buffer_hold]
    continue
  }
  replace_cell $driver_name [lindex $best 0]
  dict set new_buffers $driver_name 1
  lappend trimmed [list $net $driver_name [llength $times] $earliest "$original to [lindex $best 0]"]
  lappend touched $parent $net
}

# Only the new and resized buffers move while they are legalized, so no other routed cell leaves its wires
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_buffers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out_dir/reports/5_route_trim_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ACHIEVED
extract_parasitics -for_timing -ext_model_file $rc_rules
set after [leaf_arrivals]
foreach entry $trimmed {
  lassign $entry net driver count earliest buffer
  puts $trim_report [format "trimmed: %s (%s), %d registers from %.3f to %.3f ns by %s" $net $driver $count $earliest \
    [tcl::mathfunc::min {*}[dict get $after $net]] $buffer]
}
lassign [arrival_range $after] registers least latest
set skew [expr {$latest - $least}]
puts $trim_report [format "after: %d registers from %.3f to %.3f ns, skew %.3f ns%s; %d leaves trimmed" \
  $registers $least $latest $skew [expr {$skew > $clock_skew_bound ? " OVER $clock_skew_bound" : ""}] [llength $trimmed]]
lassign [offset_range [ram_offsets]] least_offset most_offset
puts $trim_report [format "RAM offsets after: %.3f to %.3f ns%s" $least_offset $most_offset \
  [expr {$least_offset < $ram_offset_low || $most_offset > $ram_offset_high ? " OUTSIDE the window" : ""}]]
set setup ""
set hold ""
foreach entry $trimmed {
  foreach kind {setup hold} {
    set slack [leaf_slack [lindex $entry 0] $kind]
    if {$slack ne "" && ([set $kind] eq "" || $slack < [set $kind])} {
      set $kind $slack
    }
  }
}
puts $trim_report "trimmed leaves' registers after: worst setup slack on their outputs $setup ns, worst hold slack on their inputs $hold ns"
close $trim_report

# The trim's own bounds on the routed result: every RAM offset in its window, the register skew within its bound, and
# each trimmed register's inputs at least the hold guard after the move and any hold fix
if {$least_offset < $ram_offset_low || $most_offset > $ram_offset_high} {
  error [format "skew_trim: RAM offsets %.3f to %.3f ns leave the window %.3f to %.3f ns" $least_offset $most_offset \
    $ram_offset_low $ram_offset_high]
}
if {$skew > $clock_skew_bound} {
  error [format "skew_trim: register skew %.3f ns on the extraction, over the bound of %.3f ns" $skew $clock_skew_bound]
}
if {$hold ne "" && $hold < $skew_trim_hold_guard} {
  error "skew_trim: a trimmed leaf's register has $hold ns of hold slack on its inputs, under the guard of $skew_trim_hold_guard ns"
}
puts [format "skew_trim: %d leaves trimmed, register skew %.3f ns on the extraction" [llength $trimmed] \
  [expr {$latest - $least}]]
