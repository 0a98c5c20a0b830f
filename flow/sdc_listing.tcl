# The session writes its constraints with write_sdc, and a safe interpreter runs that file with every
# SDC command defined to record its arguments, so that the listing holds what the timer kept rather than
# how a file phrased it.
proc list_constraints {channel dump} {
  write_sdc -digits 6 -no_timestamp $dump
  set file [open $dump]
  set text [read $file]
  close $file
  set recorder [interp create -safe]
  $recorder eval $::sdc_recorder
  $recorder eval $text
  foreach line [$recorder eval finish] {
    puts $channel $line
  }
  interp delete $recorder
}

# RECORDS
# Each has a fixed field count, "-" for an empty field and times in ns with six decimals
set sdc_recorder {
  set records {}
  set clocks {}
  set others {}

  proc ns {value} { format %.6f $value }
  proc record {args} { lappend ::records [join $args " "] }

  proc names {objects} {
    if {![llength $objects]} {
      return -
    }
    join [lsort $objects] ,
  }

  # Options that take a value are named in keyed; any other word of the form -name is a flag
  proc parse {arguments keyed} {
    set found {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {[regexp {^-[a-z_]+$} $word]} {
        if {$word in $keyed} {
          incr index
          dict lappend found $word [lindex $arguments $index]
        } else {
          dict set found $word 1
        }
      } else {
        lappend positional $word
      }
    }
    dict set found "" $positional
    return $found
  }

  # The named flags that were given, or all of them when none was
  proc sides {found options} {
    set given {}
    foreach option $options {
      if {[dict exists $found -$option]} {
        lappend given $option
      }
    }
    if {![llength $given]} {
      return $options
    }
    return $given
  }

  proc flags {found skip} {
    set given {}
    foreach option [dict keys $found] {
      if {$option ne "" && $option ni $skip} {
        lappend given $option
      }
    }
    names $given
  }

  # OBJECTS
  proc get_ports {args} { lmap name [lindex $args end] { string cat port: $name } }
  proc get_pins {args} { lmap name [lindex $args end] { string cat pin: $name } }
  proc get_clocks {args} { lmap name [lindex $args end] { string cat clock: $name } }
  proc get_cells {args} { lmap name [lindex $args end] { string cat cell: $name } }
  proc get_nets {args} { lmap name [lindex $args end] { string cat net: $name } }

  # CLOCKS
  proc create_clock {args} {
    set found [parse $args {-name -period -waveform -comment}]
    set period [dict get $found -period]
    set waveform [list 0 [expr {$period / 2.0}]]
    if {[dict exists $found -waveform]} {
      set waveform [join [dict get $found -waveform]]
    }
    dict set ::clocks [dict get $found -name] [list [ns $period] [join [lmap edge $waveform { ns $edge }] ,] \
      [names [join [dict get $found ""]]] no]
  }

  proc set_propagated_clock {args} {
    foreach object [join $args] {
      if {[regsub {^clock:} $object "" name] && [dict exists $::clocks $name]} {
        dict set ::clocks $name [lreplace [dict get $::clocks $name] end end yes]
      } else {
        record propagated $object
      }
    }
  }

  proc set_clock_uncertainty {args} {
    set found [parse $args {-from -to -rise_from -fall_from -rise_to -fall_to}]
    if {[llength [dict keys $found -*from]]} {
      unknown set_clock_uncertainty
      return
    }
    lassign [dict get $found ""] value targets
    foreach target $targets {
      if {![string match *:* $target]} {
        set target clock:$target
      }
      foreach check [sides $found {setup hold}] {
        record uncertainty $target $check [ns $value]
      }
    }
  }

  # PORT DELAYS
  proc port_delay {direction arguments} {
    set found [parse $arguments {-clock -reference_pin}]
    lassign [dict get $found ""] value ports
    set clock -
    set edge -
    if {[dict exists $found -clock]} {
      regsub {^clock:} [join [dict get $found -clock]] "" clock
      set edge [lindex {rise fall} [dict exists $found -clock_fall]]
    }
    set reference -
    if {[dict exists $found -reference_pin]} {
      set reference [names [join [dict get $found -reference_pin]]]
    }
    set latency {}
    foreach kind {network source} {
      if {[dict exists $found -${kind}_latency_included]} {
        lappend latency $kind
      }
    }
    foreach port [join $ports] {
      regsub {^port:} $port "" port
      foreach side [sides $found {min max}] {
        foreach transition [sides $found {rise fall}] {
          record delay $direction $port $side $transition $clock $edge $reference [names $latency] [ns $value]
        }
      }
    }
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }

  # MODE AND ENVIRONMENT
  proc set_case_analysis {args} {
    lassign $args value objects
    foreach object $objects {
      record case $object $value
    }
  }

  proc set_load {args} {
    set found [parse $args {}]
    lassign [dict get $found ""] value ports
    foreach port $ports {
      record load $port [flags $found {}] [ns $value]
    }
  }

  # The library's name is left out, because each corner's session finds the cell in its own library
  proc set_driving_cell {args} {
    set found [parse $args {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall -multiply_by}]
    set transitions {- -}
    foreach option {-input_transition_rise -input_transition_fall} index {0 1} {
      if {[dict exists $found $option]} {
        lset transitions $index [ns [dict get $found $option]]
      }
    }
    foreach port [join [dict get $found ""]] {
      record driver $port [dict get $found -lib_cell] [join [dict get $found -pin]] {*}$transitions
    }
  }

  proc set_timing_derate {args} {
    set found [parse $args {}]
    lassign [dict get $found ""] value objects
    if {[llength $objects]} {
      unknown set_timing_derate
      return
    }
    record derate [flags $found {}] [ns $value]
  }

  # EXCEPTIONS
  # Each end is written as option=objects, with groups of -through separated by ";"
  proc exception {command arguments} {
    set points {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
    set found [parse $arguments [concat $points -comment]]
    set value -
    if {[llength [dict get $found ""]]} {
      set value [ns [lindex [dict get $found ""] 0]]
    }
    set ends {}
    foreach side {from through to} {
      set given {}
      foreach option [lsearch -all -inline $points *$side] {
        if {[dict exists $found $option]} {
          lappend given "$option=[join [lmap group [dict get $found $option] { names [join $group] }] {;}]"
        }
      }
      lappend ends [names $given]
    }
    record exception $command [flags $found [concat $points -comment]] {*}$ends $value
  }
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} "exception $command \$args"
  }

  # DATA CHECKS
  # One record for each pair of pins and check, with the edges given as options
  proc set_data_check {args} {
    set ends {-from -rise_from -fall_from -to -rise_to -fall_to}
    set found [parse $args [concat $ends -clock]]
    set value [ns [lindex [dict get $found ""] 0]]
    set from_option [lindex [dict keys $found *from] 0]
    set to_option [lindex [dict keys $found *to] 0]
    if {$from_option eq "" || $to_option eq "" || [dict exists $found -clock]} {
      unknown set_data_check
      return
    }
    foreach from [join [dict get $found $from_option]] {
      foreach to [join [dict get $found $to_option]] {
        foreach check [sides $found {setup hold}] {
          record data_check $from_option=$from $to_option=$to $check $value
        }
      }
    }
  }

  # Any other command is counted by name
  proc unknown {command args} {
    dict incr ::others $command
    return
  }

  proc finish {} {
    dict for {name clock} $::clocks {
      record clock $name {*}$clock
    }
    dict for {command count} $::others {
      record other $command $count
    }
    lsort -unique $::records
  }
}
