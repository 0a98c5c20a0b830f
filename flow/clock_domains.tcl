set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
if {[info exists ::env(FLOW_REPORT_DIR)] && $::env(FLOW_REPORT_DIR) ne ""} {
  set report_dir $::env(FLOW_REPORT_DIR)
}
file mkdir $report_dir
set corner ""
if {[info exists ::env(FLOW_REPORT_CORNER)]} {
  set corner $::env(FLOW_REPORT_CORNER)
}
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# LIBRARIES
# The flow times the slow and fast corners only. The typical corner is read here for the clock's share of power.
set report_corner_libs [dict create \
  slow [dict get $corner_libs slow] \
  typical {lib/sg13g2_stdcell_typ_1p20V_25C.lib lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib}]
set latency_corners [dict keys $report_corner_libs]
if {$corner ne "" && ![dict exists $report_corner_libs $corner]} {
  error "clock_domains: unknown corner $corner (known: $latency_corners)"
}

# DATABASE
# The table session reads the slow corner's libraries too, for the RAM's clock pins.
set db_file $out_dir/5_route.odb
if {![file exists $db_file]} {
  error "clock_domains: no routed database $db_file"
}
set library_corner [expr {$corner eq "" ? "slow" : $corner}]
define_corners $library_corner
foreach file [dict get $report_corner_libs $library_corner] {
  read_liberty -corner $library_corner $kit/$file
}
read_db $db_file
set ram_clock_names [ram_clock_pin_names]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# SINK KINDS
# Clock pins end a domain and buffers carry it on. Antenna diodes load a net but clock nothing.
proc pin_kind {master pin} {
  if {$master eq $::ram_master && $pin in $::ram_clock_names} {
    return ram
  }
  if {[string match $::clock_gate_pattern $master] && $pin eq "CLK"} {
    return gate
  }
  if {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
    return flop
  }
  if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
    return buffer
  }
  if {$master eq $::antenna_cell} {
    return diode
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# TRACING
# One domain runs from its root net (the clock port's net, a gate's output or a branch buffer's output) through
# buffers to its sinks. A sink's level counts the buffers from the clock port, those above its gate included.
# Tracing stops at the buffers named in branch_roots, which head domains of their own.
proc trace_domain {root_net top_level branch_roots} {
  set nets {}
  set buffers {}
  set sinks {}
  set unloaded {}
  set queue [list [list $root_net $top_level NULL]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level driver
    set name [$net getName]
    if {[dict exists $seen $name]} {
      error "clock_domains: net $name is reached twice from [$root_net getName]"
    }
    dict set seen $name 1

    # A tree buffer whose output net has no load, which the router leaves without wire, is counted and listed as
    # unloaded. Any other net without wire fails.
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    set no_load [expr {$driver ne "NULL" && $loads == 0 && [llength [$net getBTerms]] == 0}]
    if {$no_load} {
      lappend unloaded [list $driver $net $level]
    }
    if {[$net getWire] eq "NULL"} {
      if {$no_load} {
        continue
      }
      error "clock_domains: cannot trace [$root_net getName]: net $name has no routed wire"
    }
    lappend nets $net

    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set kind [pin_kind $master $pin]
      if {$kind eq "buffer" && [$inst getName] in $branch_roots} {
        continue
      }
      switch -- $kind {
        buffer {
          set next [output_net $inst]
          if {$next eq "NULL"} {
            error "clock_domains: cannot trace [$root_net getName]: buffer [$inst getName] drives no net"
          }
          lappend buffers $inst
          lappend queue [list $next [expr {$level + 1}] $inst]
        }
        diode {}
        flop - ram - gate {
          lappend sinks [list $iterm $kind $level]
        }
        default {
          error "clock_domains: cannot trace [$root_net getName]: pin $pin of [$inst getName] ($master) on net $name"
        }
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "clock_domains: domain [$root_net getName] reaches no sink"
  }
  return [dict create nets $nets buffers $buffers sinks $sinks unloaded $unloaded]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ram_clock_iterms {} {
  set iterms {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::ram_master} {
      foreach name $::ram_clock_names {
        lappend iterms [$inst findITerm $name]
      }
    }
  }
  return $iterms
}

# RAM BRANCHES
# The RAM clock pins can hang on a tree of their own from the clock port. The buffer on the port's net above a
# RAM clock pin heads a branch when its tree reaches RAM clock pins alone, and the port's net stays with the
# ungated domain.
proc ram_branches {clock port_net} {
  set roots {}
  foreach clock_iterm [ram_clock_iterms] {
    set net [$clock_iterm getNet]
    set root NULL
    for {set depth 0} {$net ne "NULL" && [$net getName] ne [$port_net getName] && $depth < 100} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [pin_kind [[$driver getMaster] getName] A] ne "buffer"} {
        break
      }
      set root $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$root ne "NULL" && $net ne "NULL" && [$net getName] eq [$port_net getName] && $root ni $roots} {
      lappend roots $root
    }
  }

  set branches {}
  foreach root $roots {
    set domain [trace_domain [output_net $root] 1 {}]
    set kinds {}
    foreach sink [dict get $domain sinks] {
      lappend kinds [lindex $sink 1]
    }
    if {[lsort -unique $kinds] ne "ram"} {
      continue
    }
    dict set domain buffers [linsert [dict get $domain buffers] 0 $root]
    dict set domain clock $clock
    dict set domain kind branch
    dict set domain root $root
    dict set domain gate NULL
    dict set domain level 1
    lappend branches $domain
  }
  return $branches
}

# Domains of both clocks: the ungated one of each root, its RAM branches and its gates
set domains {}
foreach clock {clk pclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_domains: no clock port $clock"
  }
  set branches [ram_branches $clock [$port getNet]]
  set branch_roots {}
  foreach branch $branches {
    lappend branch_roots [[dict get $branch root] getName]
  }
  lappend domains {*}$branches

  set queue [list [list [$port getNet] 0 NULL]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level gate
    set domain [trace_domain $net $level $branch_roots]
    dict set domain clock $clock
    dict set domain kind [expr {$gate eq "NULL" ? "ungated" : "gated"}]
    dict set domain gate $gate
    dict set domain level $level
    lappend domains $domain
    foreach sink [dict get $domain sinks] {
      lassign $sink iterm kind sink_level
      if {$kind ne "gate"} {
        continue
      }
      set gate_inst [$iterm getInst]
      set gate_net [output_net $gate_inst]
      if {$gate_net eq "NULL"} {
        error "clock_domains: clock gate [$gate_inst getName] drives no net"
      }
      lappend queue [list $gate_net $sink_level $gate_inst]
    }
  }
}

# RAM CLOCK PINS
# Every clock pin of a RAM must be a sink of a RAM branch, on the same net as the RAM's other clock pins.
set ram_pin_domain {}
foreach domain $domains {
  foreach sink [dict get $domain sinks] {
    lassign $sink iterm kind
    if {$kind eq "ram"} {
      dict set ram_pin_domain [iterm_name $iterm] [dict get $domain kind]
    }
  }
}
set ram_nets {}
foreach iterm [ram_clock_iterms] {
  set name [iterm_name $iterm]
  if {![dict exists $ram_pin_domain $name]} {
    error "clock_domains: RAM clock pin $name is a sink of no clock domain"
  }
  if {[dict get $ram_pin_domain $name] ne "branch"} {
    error "clock_domains: RAM clock pin $name is in the [dict get $ram_pin_domain $name] domain, not in a RAM branch"
  }
  dict lappend ram_nets [[$iterm getInst] getName] [[$iterm getNet] getName]
}
dict for {ram nets} $ram_nets {
  if {[llength [lsort -unique $nets]] != 1} {
    error "clock_domains: the clock pins of $ram are on [llength [lsort -unique $nets]] nets ([join [lsort -unique $nets] {, }])"
  }
}

# LATENCY SESSION
# Each corner is timed in a session of its own, as sign-off times it, because with two corners loaded a
# clock's propagated latency can mix their delays. A sink's latency is the mean of its early and late
# rising arrival, as the port budgets count it.
if {$corner ne ""} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]

  set latency_file $report_dir/clock_latency_$corner.txt
  set channel [open $latency_file.new w]
  foreach domain $domains {
    foreach sink [dict get $domain sinks] {
      set iterm [lindex $sink 0]
      set pin [sta::db_to_sta_pin $iterm]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3 || abs($early) > 1e3} {
        error "clock_domains: [iterm_name $iterm] has no clock arrival at the $corner corner"
      }
      puts $channel [list [iterm_name $iterm] [expr {($early + $late) / 2.0}]]
    }
  }
  close $channel
  file rename -force $latency_file.new $latency_file
  puts "clock_domains: $corner latency of [llength $domains] domains in $latency_file"
  exit
}

# LATENCY OF EACH CORNER
set latency [dict create]
foreach latency_corner $latency_corners {
  set latency_file $report_dir/clock_latency_$latency_corner.txt
  if {![file exists $latency_file]} {
    error "clock_domains: no latency of the $latency_corner corner ($latency_file)"
  }
  if {[file mtime $latency_file] < [file mtime $db_file]} {
    error "clock_domains: $latency_file is older than $db_file"
  }
  set channel [open $latency_file]
  while {[gets $channel line] >= 0} {
    dict set latency $latency_corner [lindex $line 0] [lindex $line 1]
  }
  close $channel
}

proc spread {values} {
  if {[llength $values] == 0} {
    return {- - - -}
  }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  return [list [format %.3f $least] [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
    [format %.3f $most] [format %.3f [expr {$most - $least}]]]
}

proc kind_times {times corner kinds} {
  set values {}
  if {[dict exists $times $corner]} {
    foreach {sink_kind value} [dict get $times $corner] {
      if {$sink_kind in $kinds} {
        lappend values $value
      }
    }
  }
  return $values
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# DOMAIN FIGURES
set rows {}
foreach domain $domains {
  set row [dict create clock [dict get $domain clock] kind [dict get $domain kind] gate [dict get $domain gate] \
    level [dict get $domain level]]
  switch -- [dict get $domain kind] {
    ungated {
      dict set row name "[dict get $domain clock] ungated"
    }
    branch {
      dict set row name "[dict get $domain clock] RAM branch ([[dict get $domain root] getName])"
    }
    gated {
      dict set row name [[dict get $domain gate] getName]
    }
  }

  # Sinks by kind
  foreach kind {flop spare ram gate} {
    dict set row ${kind}s 0
  }
  set levels {}
  set flop_x 0.0
  set flop_y 0.0
  set box {}
  set times [dict create]
  set ram_cells [dict create]
  foreach sink [dict get $domain sinks] {
    lassign $sink iterm kind level
    set inst [$iterm getInst]
    dict incr row ${kind}s
    if {$kind eq "ram"} {
      dict set ram_cells [$inst getName] 1
    }
    set sink_kind $kind
    if {$kind eq "flop" && [string match spare_* [$inst getName]]} {
      dict incr row spares
      set sink_kind spare
    }
    lappend levels $level
    lassign [inst_center $inst] x y
    if {$kind eq "flop"} {
      set flop_x [expr {$flop_x + $x}]
      set flop_y [expr {$flop_y + $y}]
    }
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]

    # Skew counts the flops alone, as at the registers, and the RAMs are listed apart
    foreach latency_corner $latency_corners {
      set name [iterm_name $iterm]
      if {![dict exists $latency $latency_corner $name]} {
        error "clock_domains: $name has no $latency_corner latency"
      }
      dict lappend times $latency_corner $sink_kind [dict get $latency $latency_corner $name]
    }
  }
  dict set row ram_cells [dict size $ram_cells]
  dict set row levels [list [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
  dict set row box $box
  dict set row sinks [expr {[dict get $row flops] + [dict get $row rams] + [dict get $row gates]}]
  dict set row times $times
  set latency_kinds {flop spare}
  if {[dict get $domain kind] eq "branch"} {
    set latency_kinds ram
  }
  foreach latency_corner $latency_corners {
    dict set row $latency_corner [spread [kind_times $times $latency_corner $latency_kinds]]
  }

  # Gate against the centroid of its flops, Manhattan
  if {[dict get $domain gate] ne "NULL" && [dict get $row flops] > 0} {
    lassign [inst_center [dict get $domain gate]] gate_x gate_y
    set centroid_x [expr {$flop_x / [dict get $row flops]}]
    set centroid_y [expr {$flop_y / [dict get $row flops]}]
    dict set row gate_xy [list $gate_x $gate_y]
    dict set row centroid_distance [expr {abs($gate_x - $centroid_x) + abs($gate_y - $centroid_y)}]
  }

  # Buffers and routed wire
  set cells [dict create]
  foreach buffer [dict get $domain buffers] {
    dict incr cells [[$buffer getMaster] getName]
  }
  dict set row buffers [llength [dict get $domain buffers]]
  dict set row cells $cells
  set wire 0
  foreach net [dict get $domain nets] {
    incr wire [[$net getWire] getLength]
  }
  dict set row wire [to_um $wire]
  dict set row unloaded [dict get $domain unloaded]
  lappend rows $row
}

# ORDER
# Each clock's ungated domain first, then its RAM branches, then its gates by sink count
set ordered {}
foreach clock {clk pclk} {
  set ungated {}
  set branches {}
  set gated {}
  foreach row $rows {
    if {[dict get $row clock] ne $clock} {
      continue
    }
    switch -- [dict get $row kind] {
      ungated {
        lappend ungated $row
      }
      branch {
        lappend branches $row
      }
      gated {
        lappend gated [list [dict get $row sinks] $row]
      }
    }
  }
  lappend ordered {*}$ungated {*}$branches
  foreach entry [lsort -integer -decreasing -index 0 $gated] {
    lappend ordered [lindex $entry 1]
  }
}

# REPORT
set lines {}
lappend lines "Clock domains of $db_file" ""
lappend lines "Latency in ns is the mean of the early and late rising arrival at the flop clock pins (the RAM clock pins"
lappend lines "in a RAM branch), one corner a session, with extracted parasitics in functional mode. Levels count the"
lappend lines "buffers from the clock port. Wire is the routed length of the domain's nets, from its root net down to its"
lappend lines "sinks. A RAM branch starts at the buffer on the clock port's net, whose net is counted with the ungated domain."

lappend lines "" "DOMAINS"
set header [format "%-56s %-5s %6s %5s %8s %4s %5s %6s %6s %7s %9s" domain clock flops spare ram_pins rams gates levels \
  buffers sinks wire_um]
foreach latency_corner $latency_corners {
  append header [format " %30s" "$latency_corner least/mean/most/skew"]
}
lappend lines $header
foreach row $ordered {
  set line [format "%-56s %-5s %6d %5d %8d %4d %5d %6s %6d %7d %9.1f" [dict get $row name] [dict get $row clock] \
    [dict get $row flops] [dict get $row spares] [dict get $row rams] [dict get $row ram_cells] [dict get $row gates] \
    [join [dict get $row levels] -] [dict get $row buffers] [dict get $row sinks] [dict get $row wire]]
  foreach latency_corner $latency_corners {
    append line [format " %30s" [join [dict get $row $latency_corner] /]]
  }
  lappend lines $line
}

# RAM offset against the registers of the same clock
lappend lines "" "RAM BRANCH OFFSET"
lappend lines "Offset is the mean latency of the clock's flops and spare flops, in every domain, less a RAM clock pin's"
lappend lines "latency, so a RAM with a positive offset is clocked ahead of the registers."
lappend lines [format "%-56s %-8s %14s %23s %23s" branch corner register_mean "RAM least/mean/most" \
  "offset least/mean/most"]
foreach row $ordered {
  if {[dict get $row kind] ne "branch"} {
    continue
  }
  foreach latency_corner $latency_corners {
    set registers {}
    foreach other $rows {
      if {[dict get $other clock] eq [dict get $row clock]} {
        lappend registers {*}[kind_times [dict get $other times] $latency_corner {flop spare}]
      }
    }
    if {[llength $registers] == 0} {
      error "clock_domains: [dict get $row clock] has no register latency at the $latency_corner corner"
    }
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set rams [kind_times [dict get $row times] $latency_corner ram]
    set ram_mean [expr {[tcl::mathop::+ {*}$rams] / [llength $rams]}]
    set ram_least [tcl::mathfunc::min {*}$rams]
    set ram_most [tcl::mathfunc::max {*}$rams]
    lappend lines [format "%-56s %-8s %14.3f %23s %23s" [dict get $row name] $latency_corner $register_mean \
      [format %.3f/%.3f/%.3f $ram_least $ram_mean $ram_most] \
      [format %.3f/%.3f/%.3f [expr {$register_mean - $ram_most}] [expr {$register_mean - $ram_mean}] \
        [expr {$register_mean - $ram_least}]]]
  }
}

lappend lines "" "GATE PLACEMENT"
lappend lines [format "%-56s %5s %6s %9s %9s %10s %22s %9s" gate level flops gate_x gate_y centroid_um \
  "sink box x1 y1 x2 y2" half_perim]
foreach row $ordered {
  if {[dict get $row gate] eq "NULL"} {
    continue
  }
  lassign [dict get $row box] x1 y1 x2 y2
  set distance "-"
  set gate_x "-"
  set gate_y "-"
  if {[dict exists $row centroid_distance]} {
    set distance [format %.1f [dict get $row centroid_distance]]
    lassign [dict get $row gate_xy] gate_x gate_y
    set gate_x [format %.1f $gate_x]
    set gate_y [format %.1f $gate_y]
  }
  lappend lines [format "%-56s %5d %6d %9s %9s %10s %22s %9.1f" [dict get $row name] [dict get $row level] \
    [dict get $row flops] $gate_x $gate_y $distance [format "%.0f %.0f %.0f %.0f" $x1 $y1 $x2 $y2] \
    [expr {$x2 - $x1 + $y2 - $y1}]]
}

lappend lines "" "BUFFER CELLS"
foreach row $ordered {
  set cells {}
  foreach {cell count} [dict get $row cells] {
    lappend cells "$cell $count"
  }
  if {[llength $cells] > 0} {
    lappend lines [format "%-56s %s" [dict get $row name] [join [lsort $cells] ", "]]
  }
}

lappend lines "" "UNLOADED BUFFERS"
lappend lines "Tree buffers whose output net has no load, counted with their domain's buffers and levels"
lappend lines [format "%-56s %-32s %-14s %5s %s" domain buffer cell level net]
set unloaded_count 0
foreach row $ordered {
  foreach entry [dict get $row unloaded] {
    lassign $entry buffer net level
    lappend lines [format "%-56s %-32s %-14s %5d %s" [dict get $row name] [$buffer getName] \
      [[$buffer getMaster] getName] $level [$net getName]]
    incr unloaded_count
  }
}
if {$unloaded_count == 0} {
  lappend lines none
}

# TOTALS
lappend lines "" "TOTALS"
lappend lines [format "%-6s %7s %9s %6s %6s %5s %8s %4s %7s  %s" clock buffers wire_um gates flops spares ram_pins rams \
  sinks "least/mean/most/skew by corner"]
set keys {buffers wire gates flops spares rams ram_cells}
set all [dict create]
foreach key $keys {
  dict set all $key 0
}
foreach clock {clk pclk} {
  set sum [dict create]
  foreach key $keys {
    dict set sum $key 0
  }
  set times [dict create]
  set cells [dict create]
  foreach row $rows {
    if {[dict get $row clock] ne $clock} {
      continue
    }
    foreach key $keys {
      dict set sum $key [expr {[dict get $sum $key] + [dict get $row $key]}]
    }
    dict for {latency_corner values} [dict get $row times] {
      dict lappend times $latency_corner {*}$values
    }
    dict for {cell count} [dict get $row cells] {
      dict incr cells $cell $count
    }
  }
  foreach key $keys {
    dict set all $key [expr {[dict get $all $key] + [dict get $sum $key]}]
  }

  set first [format "%-6s %7d %9.1f %6d %6d %5d %8d %4d %7d" $clock [dict get $sum buffers] [dict get $sum wire] \
    [dict get $sum gates] [dict get $sum flops] [dict get $sum spares] [dict get $sum rams] [dict get $sum ram_cells] \
    [expr {[dict get $sum flops] + [dict get $sum rams]}]]
  set indent [string repeat " " [string length $first]]
  foreach kind {{flop spare} spare ram} label {flops "spare flops" RAMs} {
    foreach latency_corner $latency_corners {
      set values [kind_times $times $latency_corner $kind]
      if {[llength $values] == 0} {
        continue
      }
      lappend lines "$first  $label $latency_corner [join [spread $values] /]"
      set first $indent
    }
  }
  set cell_list {}
  dict for {cell count} $cells {
    lappend cell_list "$cell $count"
  }
  lappend lines "$indent  buffers [join [lsort $cell_list] {, }]"
}
lappend lines [format "%-6s %7d %9.1f %6d %6d %5d %8d %4d %7d" both [dict get $all buffers] [dict get $all wire] \
  [dict get $all gates] [dict get $all flops] [dict get $all spares] [dict get $all rams] [dict get $all ram_cells] \
  [expr {[dict get $all flops] + [dict get $all rams]}]]

set report_file $report_dir/clock_domains.txt
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "clock_domains: [llength $domains] domains, [dict get $all gates] gates, [dict get $all buffers] buffers\
  ($unloaded_count unloaded) in $report_file"
