source [file join [file dirname [file normalize [info script]]] config.tcl]

set views_dir $::env(FLOW_VIEWS)
set view $::env(FLOW_READ_VIEW)
set listing_path $::env(FLOW_LISTING)
set listing [open $listing_path w]

# TIMING VIEW IN A WRAPPER
# The block is linked as a leaf cell of a one-instance netlist, as the chip links it
if {[regexp {^(shift_)?(slow|fast)$} $view]} {
  read_liberty $views_dir/scar_$view.lib
  set wrapper [file join [file dirname $listing_path] scar_wrapper.v]
  set file [open $wrapper w]
  puts $file "module scar_wrapper;\n  scar block ();\nendmodule"
  close $file
  read_verilog $wrapper
  link_design scar_wrapper

  foreach cell [get_lib_cells scar_$view/*] {
    puts $listing "cell $view [get_name $cell]"
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        puts $listing "lib_supply $view [$port name] [get_property $port direction]"
      } elseif {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
          set bit [$bits next]
          puts $listing "lib_pin $view [$bit name] [get_property $bit direction]"
        }
        $bits finish
      } else {
        puts $listing "lib_pin $view [$port name] [get_property $port direction]"
      }
    }
    $ports finish

    # Arcs by end pins and role, the clock tree paths without a start pin
    foreach arc_set [$cell timing_arc_sets] {
      set from -
      if {[$arc_set from] ne "NULL"} {
        set from [get_name [$arc_set from]]
      }
      puts $listing "arc $view $from [get_name [$arc_set to]] [string map {" " _} [$arc_set role]]"
    }
  }
  foreach pin [get_pins block/*] {
    puts $listing "instance_pin $view [get_name $pin] [get_property $pin direction]"
  }
}

# NETLIST ON THE KIT'S CELLS
if {$view in {netlist pg_netlist}} {
  foreach file [dict get $corner_libs slow] {
    read_liberty $kit/$file
  }
  # The kit's cell Liberty has no supply pins and the RAM's names them without the LEF's "!", so
  # every supply connection in scar.pg.v would draw warning 201
  if {$view eq "pg_netlist"} {
    suppress_msg 201
  }
  read_verilog $views_dir/[dict get {netlist scar.v pg_netlist scar.pg.v} $view]
  link_design scar
  puts $listing "module $view [[[sta::top_instance] cell] name] [llength [get_cells *]]"
  foreach port [get_ports *] {
    puts $listing "port $view [get_name $port] [get_property $port direction]"
  }
}

# SDC OF A MODE
# scar_MODE.sdc on scar.v with one corner's cell and RAM Liberty and nothing else. The SDC must not
# read another file, and a warning or error while it is read stops the listing.
if {[regexp {^sdc_(func|shift)_(slow|fast)$} $view -> mode corner]} {
  source [file join [file dirname [file normalize [info script]]] sdc_listing.tcl]
  foreach file [dict get $corner_libs $corner] {
    read_liberty $kit/$file
  }
  read_verilog $views_dir/scar.v
  link_design scar

  proc source {args} {
    error "the SDC sources [lindex $args end]"
  }
  rename sta::include_file sta::include_views_file
  proc sta::include_file {file echo verbose} {
    if {[info exists ::sdc_reading]} {
      error "the SDC reads $file"
    }
    set ::sdc_reading $file
    try {
      sta::include_views_file $file $echo $verbose
    } finally {
      unset ::sdc_reading
    }
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $views_dir/scar_$mode.sdc} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "scar_$mode.sdc can't be read alone: $message"
  }
  set warnings [regexp -all -line {^Warning} $messages]
  if {$warnings} {
    error "scar_$mode.sdc gave $warnings warnings"
  }
  list_constraints $listing [file rootname $listing_path].sdc
}

puts $listing end
close $listing
