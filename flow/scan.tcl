# SCAN FLOP SWAP
# Each flop is replaced by its scan twin under the same name and nets, with SCE on scan_en.
# The scan data input stays open until the chains are stitched after a first placement.
proc scan_swap_flops {} {
  set scan_enable [[find_port scan_en] getNet]
  set swapped 0
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_flops $master_name]} {
      continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $::scan_flops $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $::block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin traces back to, through buffers,
# inverters and clock gates.
proc clock_source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flop_instances {} {
  set scan_masters [dict values $::scan_flops]
  set flops {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order: horizontal stripes, west to east and back, south to north
proc serpentine_key {inst} {
  set core [$::block getCoreArea]
  lassign [$inst getLocation] x y
  set stripe [expr {int(($y - [$core yMin]) / ($::scan_stripe_height * $::dbu))}]
  set along [expr {$stripe % 2 == 0 ? $x : -$x}]
  return [list $stripe $along]
}

proc serpentine_sort {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [serpentine_key $inst] stripe along
    lappend keyed [list $stripe $along $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# CHAIN STITCHING
# Chains 0 to 14 hold the clk flops and chain 15 the pclk flops, so no chain mixes clocks.
# A synchronizer's first stage goes right before its second stage, so that it drives nothing
# else and never ends a chain.
proc scan_stitch_chains {report_file} {
  set domains {}
  set clock_ports {}
  foreach inst [scan_flop_instances] {
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_ports $clock_net]} {
      dict set clock_ports $clock_net [clock_source_port $clock_net]
    }
    set port [dict get $clock_ports $clock_net]
    if {![dict exists $::scan_clock_chains $port]} {
      error "scan: flop [$inst getName] is clocked from '$port', which has no chains"
    }
    dict lappend domains $port $inst
  }

  set chains {}
  dict for {port flops} $domains {
    set second_of {}
    set firsts {}
    foreach inst $flops {
      if {[string match $::sync_first_stage_pattern [$inst getName]]} {
        set follower ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
          if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $flops} {
            set follower [$iterm getInst]
          }
        }
        if {$follower eq ""} {
          error "scan: synchronizer stage [$inst getName] drives no second stage"
        }
        dict set second_of $follower $inst
        lappend firsts $inst
      }
    }
    set units {}
    foreach inst [serpentine_sort $flops] {
      if {$inst in $firsts} {
        continue
      }
      if {[dict exists $second_of $inst]} {
        lappend units [list [dict get $second_of $inst] $inst]
      } else {
        lappend units [list $inst]
      }
    }

    lassign [dict get $::scan_clock_chains $port] first_chain last_chain
    set count [expr {$last_chain - $first_chain + 1}]
    set total [llength $flops]
    set chain $first_chain
    set members {}
    set placed 0
    foreach unit $units {
      set boundary [expr {round(double($chain - $first_chain + 1) * $total / $count)}]
      if {$placed >= $boundary && $chain < $last_chain} {
        dict set chains $chain $members
        set members {}
        incr chain
      }
      lappend members {*}$unit
      incr placed [llength $unit]
    }
    dict set chains $chain $members
    if {$chain != $last_chain} {
      error "scan: $port has too few flops for chains $first_chain to $last_chain"
    }
  }

  set scan_out_master [[ord::get_db] findMaster $::scan_out_buffer]
  set report [open $report_file w]
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    if {![dict exists $chains $chain]} {
      error "scan: chain $chain has no flops"
    }
    set flops [dict get $chains $chain]
    set previous [[find_port "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }

    # The RTL ties scan_out low. The chain end reaches the port through an AND with scan_en, so that the
    # port stays low and known in functional mode, where the last flop of a chain may have no reset.
    set port [find_port "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $::block "scan_out_chain_$chain"]
    $port connect $port_net
    remove_unloaded $old_net
    set buffer [odb::dbInst_create $::block $scan_out_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm B] connect [[find_port scan_en] getNet]
    [$buffer findITerm X] connect $port_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set clock [clock_source_port [[[lindex $flops 0] findITerm CLK] getNet]]
    puts $report "chain $chain clock $clock length [llength $flops]"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
  }
  close $report
  dict for {chain flops} $chains {
    puts "scan: chain $chain, [llength $flops] flops"
  }
}

# Logic that only fed the tied-off port (a tie cell and its buffers) is removed
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set used 0
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$other isInputSignal]} {
        lappend inputs [$other getNet]
      } else {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate through a tree of buffers, each driving at most
# scan_enable_fanout loads that lie next to each other in the serpentine order.
proc scan_enable_tree {} {
  set port_net [[find_port scan_en] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set created 0
  while {[llength $loads] > $::scan_enable_fanout} {
    set keyed {}
    foreach iterm $loads {
      lassign [serpentine_key [$iterm getInst]] stripe along
      lappend keyed [list $stripe $along $iterm]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $::scan_enable_leaf_buffer : $::scan_enable_buffer}]]
    set drivers {}
    for {set i 0} {$i < [llength $sorted]} {incr i $::scan_enable_fanout} {
      set group [lrange $sorted $i [expr {$i + $::scan_enable_fanout - 1}]]
      set name "scan_enable_buffer_${level}_[expr {$i / $::scan_enable_fanout}]"
      set buffer [odb::dbInst_create $::block $master $name]
      set net [odb::dbNet_create $::block "scan_enable_${level}_[expr {$i / $::scan_enable_fanout}]"]
      set x_sum 0
      set y_sum 0
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
      }
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
      incr created
    }
    set loads $drivers
    incr level
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  puts "scan: scan_en tree of $created buffers in $level levels"
}
