set input_db 4_cts.odb
if {[info exists ::env(FLOW_REPORT_DB)]} {
  set input_db $::env(FLOW_REPORT_DB)
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# PARASITICS
if {[string match 5_* $input_db]} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
} else {
  estimate_parasitics -placement
}
read_constraints_with_tree

# ARRIVALS
# A clock pin's arrival is the mean of its early and late latency of the rising edge, as the
# port budgets count it.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}

proc is_clock_gate {cell} {
  return [string match $::clock_gate_pattern [get_property $cell ref_name]]
}

set corners [dict keys $corner_libs]
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $ram_master || [is_clock_gate $cell]} {
    continue
  }
  foreach corner $corners {
    set found [rise_arrival $pin $corner]
    if {$found ne ""} {
      lassign $found clock time
      dict set arrivals $clock $corner [get_full_name $cell] $time
    }
  }
}
if {[dict size $arrivals] == 0} {
  error "clock_report: no register has a clock arrival"
}

# PORT REGISTERS
# Registers that a data port reaches or that drive an output; clocks, resets and the test
# controls are no data ports.
set control_ports {clk pclk rst_n presetn test_mode scan_en}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $control_ports} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# SUMMARY BY CLOCK AND CORNER
set lines {}
lappend lines [format "%-6s %-5s %7s %9s %9s %9s %9s %7s %10s %9s" clock corner sinks mean_ns min_ns max_ns skew_ns \
  port_regs port_worst limit_ns]
set over {}
dict for {clock by_corner} $arrivals {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($port_skew_share * $period, $port_skew_floor)}]
  dict for {corner pins} $by_corner {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count 0
    set worst 0.0
    dict for {name time} $pins {
      if {![dict exists $port_registers $name]} {
        continue
      }
      incr count
      set offset [expr {$time - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) > $limit} {
        lappend over [list $offset $clock $corner $name]
      }
    }
    lappend lines [format "%-6s %-5s %7d %9.3f %9.3f %9.3f %9.3f %7d %+10.3f %9.3f" $clock $corner [llength $times] \
      $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $count $worst $limit]
    dict set means $clock $corner $mean
  }
}

# RAM CLOCK PINS
# Each clock pin of a RAM against the mean register arrival and against the registers that launch into its
# functional inputs and capture its read data; the offset is how far the RAM clock runs ahead.
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    if {[dict exists $clock_pins [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $::ram_master || [string match $::clock_gate_pattern $master]} {
      continue
    }
    dict set clock_pins [get_full_name $pin] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  return [lsort -unique [lmap pin [dict values $clock_pins] { get_full_name $pin }]]
}

proc mean_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    set found [rise_arrival $pin $corner]
    if {$found ne ""} {
      lappend times [lindex $found 1]
    }
  }
  if {$times eq ""} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

lappend lines "" "RAM clock offset aim: $ram_clock_offset ns ahead of the mean register arrival at the slow corner" \
  [format "%-36s %-10s %-5s %9s %9s %8s %9s %8s %9s %8s" ram pin corner arrival offset launch_ns launch_off capture_ns \
    capture_off regs]
set clock_pins {}
foreach pin [ram_clock_pins] {
  dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set pin_times {}
foreach cell [get_cells * -filter "ref_name == $ram_master"] {
  set inputs {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input lib_pin_name] in {A_MEN A_WEN A_REN A_ADDR A_DIN}
        || [regexp {^A_(ADDR|DIN)\[} [get_property $input lib_pin_name]]} {
      lappend inputs $input
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set launch [get_pins [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]]
  set capture [get_pins [register_clock_pins [get_fanout -from $outputs -endpoints_only -flat]]]
  if {$launch eq "" || $capture eq ""} {
    error "clock_report: [get_full_name $cell] has no launch or no capture register"
  }
  foreach pin [dict get $clock_pins [get_full_name $cell]] {
    set name [get_property $pin lib_pin_name]
    foreach corner $corners {
      set found [rise_arrival $pin $corner]
      if {$found eq ""} {
        lappend lines [format "%-36s %-10s %-5s %9s" [get_full_name $cell] $name $corner "no clock"]
        continue
      }
      lassign $found clock time
      dict set pin_times [get_full_name $cell] $corner $name $time
      set launch_mean [mean_arrival $launch $corner]
      set capture_mean [mean_arrival $capture $corner]
      lappend lines [format "%-36s %-10s %-5s %9.3f %+9.3f %8.3f %+9.3f %8.3f %+9.3f %4d/%-4d" [get_full_name $cell] $name \
        $corner $time [expr {[dict get $means $clock $corner] - $time}] $launch_mean [expr {$launch_mean - $time}] \
        $capture_mean [expr {$capture_mean - $time}] [llength $launch] [llength $capture]]
    }
  }
}

# RAM CLOCK PIN DIFFERENCE
# Both clock pins of a RAM share one net. The read is timed from A_CLK alone, while the RAM clocks a self-test read
# from A_BIST_CLK, so the read slack is charged with their difference, which must stay within 20 ps at the slow
# corner. A pin without a clock arrival counts as over.
set pin_bound 0.020
set names [ram_clock_pin_names]
set header [format "%-36s %-5s" ram corner]
foreach name $names {
  append header [format " %10s" $name]
}
lappend lines "" "RAM clock pins: arrival in ns and difference in ps" "$header    diff_ps"
set worst ""
set missing {}
foreach cell [get_cells * -filter "ref_name == $ram_master"] {
  set ram [get_full_name $cell]
  foreach corner $corners {
    set line [format "%-36s %-5s" $ram $corner]
    set times {}
    foreach name $names {
      if {[dict exists $pin_times $ram $corner $name]} {
        set time [dict get $pin_times $ram $corner $name]
        append line [format " %10.3f" $time]
        lappend times $time
      } else {
        append line [format " %10s" "no clock"]
        lappend missing "$ram/$name $corner"
      }
    }
    if {[llength $times] == [llength $names]} {
      set difference [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      append line [format " %10.1f" [expr {1000 * $difference}]]
      if {$corner eq "slow" && ($worst eq "" || $difference > [lindex $worst 0])} {
        set worst [list $difference $ram]
      }
    }
    lappend lines $line
  }
}
if {$worst eq ""} {
  set worst {0.0 none}
}
lappend lines [format "RAM clock pins apart at the slow corner: %.1f ps at most (%s) against a bound of %.0f ps%s" \
  [expr {1000 * [lindex $worst 0]}] [lindex $worst 1] [expr {1000 * $pin_bound}] \
  [expr {[lindex $worst 0] > $pin_bound || [llength $missing] > 0 ? ", OVER" : ""}]]
if {[llength $missing] > 0} {
  lappend lines "RAM clock pins without a clock arrival: [llength $missing] ([join [lrange $missing 0 5] {, }])"
}

# SKEW BOUND
# The registers' skew at the slow corner, RAMs and clock gates left out, against the bound of the specification
set slow_skew [expr {[tcl::mathfunc::max {*}[dict values [dict get $arrivals clk slow]]] -
                     [tcl::mathfunc::min {*}[dict values [dict get $arrivals clk slow]]]}]
lappend lines "" [format "clk skew at the registers, slow corner: %.3f ns against a bound of %.3f ns%s" $slow_skew \
  $clock_skew_bound [expr {$slow_skew > $clock_skew_bound ? ", OVER" : ""}]]

# PORT REGISTERS OVER THE LIMIT
lappend lines "" "port registers beyond the limit from the mean: [llength $over]"
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $over {
    linsert $entry 0 [expr {abs([lindex $entry 0])}]}]] 0 19] {
  lassign $entry - offset clock corner name
  lappend lines [format "  %+8.3f %-5s %-5s %s" $offset $clock $corner $name]
}

set report_file $out_dir/reports/clock_[file rootname [file tail $input_db]].rpt
set channel [open $report_file w]
puts $channel [join $lines \n]
puts $channel ""
close $channel
report_clock_skew -digits 3 >> $report_file
puts [join $lines \n]
