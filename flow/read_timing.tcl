source [file join [file dirname [file normalize [info script]]] config.tcl]

set views_dir $::env(FLOW_VIEWS)
set view $::env(FLOW_READ_VIEW)
set listing_path $::env(FLOW_LISTING)
set listing [open $listing_path w]

# TIMING VIEW IN A WRAPPER
# The block is linked as a leaf cell of a one-instance netlist, as the chip links it
if {$view in {slow fast}} {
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

puts $listing end
close $listing
