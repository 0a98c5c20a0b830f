set input_db 1_floorplan.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The rails join TopMetal1 directly. Horizontal Metal5 straps stay over the RAMs: over the cell rows
# they would either cut the rails off from TopMetal1 or need Metal1 to Metal5 via walls across the
# whole width, which block Metal2 to Metal4.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
dict with top_strap {
  add_pdn_stripe -grid core -layer $supply_top_layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers [list Metal1 $supply_top_layer]

# RAM GRIDS
# The RAM supply pins run upright on Metal4; Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name ram -macro -cells $ram_master -voltage_domains CORE \
  -halo [list $ram_halo $ram_halo $ram_halo $ram_halo]
dict with ram_strap {
  add_pdn_stripe -grid ram -layer Metal5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers [list Metal5 $supply_top_layer]

pdngen

write_db $out_dir/2_pdn.odb
