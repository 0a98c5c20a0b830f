source [file join [file dirname [file normalize [info script]]] config.tcl]

set views_dir $::env(FLOW_VIEWS)
set listing [open $::env(FLOW_LISTING) w]

# ABSTRACT
read_lef $tech_lef
read_lef $views_dir/scar.lef

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    puts $listing "macro $name [$master getType] [$master getWidth] [$master getHeight] [$master getOrigin] $dbu"
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      puts $listing "pin $pin [$mterm getIoType] [$mterm getSigType]"
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          puts $listing "shape $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
}

# TIMING VIEWS
# Both corners of both modes go into one session, as for a multi-corner run
set views {slow fast shift_slow shift_fast}
foreach view $views {
  read_liberty $views_dir/scar_$view.lib
}

foreach view $views {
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
}

puts $listing end
close $listing
