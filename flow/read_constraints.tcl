source [file join [file dirname [file normalize [info script]]] config.tcl]
source [file join [file dirname [file normalize [info script]]] sdc_listing.tcl]

set out_dir $::env(FLOW_OUT)
set listing_path $::env(FLOW_LISTING)
set_thread_count $::env(FLOW_THREADS)

# BOTH CORNERS
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $kit/$file
  }
}

# ROUTED DESIGN
read_db $out_dir/5_route.odb
extract_parasitics -for_timing -ext_model_file $rc_rules

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set listing [open $listing_path w]
list_constraints $listing [file rootname $listing_path].sdc
puts $listing end
close $listing
