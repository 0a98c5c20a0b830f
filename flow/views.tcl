source [file join [file dirname [file normalize [info script]]] config.tcl]

set out_dir $::env(FLOW_OUT)
set views_dir $::env(FLOW_VIEWS)
set view $::env(FLOW_VIEW)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# A timing view is written with its own corner alone loaded, since with several corners in one
# session every view gets the slow corner's clock-to-output delays.
if {$view eq "abstract"} {
  set libraries [dict get $corner_libs slow]
} else {
  set libraries [dict get $corner_libs $view]
}
foreach file $libraries {
  read_liberty $kit/$file
}

# DESIGN
read_db $out_dir/5_route.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ABSTRACT, PARASITICS AND NETLISTS
if {$view eq "abstract"} {
  extract_parasitics -ext_model_file $rc_rules
  write_abstract_lef -bloat_occupied_layers $views_dir/scar.lef
  write_spef $views_dir/scar.spef
  write_verilog -remove_cells $fill_cells $views_dir/scar.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/scar.pg.v
  exit
}

# TIMING VIEW
# The view leaves out exceptions with -to, so it can be stricter than the block itself
extract_parasitics -for_timing -ext_model_file $rc_rules
write_timing_model -library_name scar_$view -cell_name scar $views_dir/scar_$view.lib
