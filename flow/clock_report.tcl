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
lappend lines "" [format "%-44s %-5s %9s %12s" ram corner arrival_ns from_mean_ns]
foreach cell [get_cells * -filter "ref_name == $ram_master"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
  foreach corner $corners {
    set found [rise_arrival $pin $corner]
    if {$found eq ""} {
      lappend lines [format "%-44s %-5s %9s" [get_full_name $cell] $corner "no clock"]
      continue
    }
    lassign $found clock time
    lappend lines [format "%-44s %-5s %9.3f %+12.3f" [get_full_name $cell] $corner $time \
      [expr {$time - [dict get $means $clock $corner]}]]
  }
}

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
