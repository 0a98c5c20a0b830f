source [file join [file dirname [file normalize [info script]]] config.tcl]

set out_dir $::env(FLOW_OUT)
set views_dir $::env(FLOW_VIEWS)
set view $::env(FLOW_VIEW)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# A timing view (slow, fast, shift_slow, shift_fast) is written with its own corner alone loaded, since
# with several corners in one session every view gets the slow corner's clock-to-output delays. A mode's
# SDC is written with both corners, as the flow reads its constraints, so that each port budget refers
# to the register nearest the mean clock arrival at both corners.
if {$view in {func shift}} {
  define_corners {*}[dict keys $corner_libs]
  dict for {corner files} $corner_libs {
    foreach file $files {
      read_liberty -corner $corner $kit/$file
    }
  }
} else {
  set corner slow
  if {$view ne "abstract" && ![regexp {^(?:shift_)?(slow|fast)$} $view -> corner]} {
    error "unknown view $view"
  }
  set libraries [dict get $corner_libs $corner]
  foreach file $libraries {
    read_liberty $kit/$file
  }
}

# DESIGN
read_db $out_dir/5_route.odb

# SDC OF A MODE
# The block's constraints are read behind the built tree on the routed parasitics, so that every
# port delay carries the reference pin that at_mean_arrival picks, and written with the numbers resolved.
if {$view in {func shift}} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set sdc_file $views_dir/scar_$view.sdc
  write_sdc -digits 6 -no_timestamp $sdc_file

  # write_sdc names the slow library in every set_driving_cell, and a session with the fast Liberty
  # alone has no such library. Without the name each corner takes sg13g2_buf_4 from its own, as ports.sdc asks.
  set file [open $sdc_file]
  set text [read $file]
  close $file
  regsub -all { -library \S+} $text "" text
  set file [open $sdc_file w]
  puts -nonewline $file $text
  close $file
  exit
}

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
# The mode is that of FLOW_SDC. The view leaves out exceptions with -to, so it can be stricter than
# the block itself.
extract_parasitics -for_timing -ext_model_file $rc_rules
write_timing_model -library_name scar_$view -cell_name scar $views_dir/scar_$view.lib
