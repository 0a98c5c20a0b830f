set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set out_dir build/flow
if {[info exists ::env(FLOW_OUT)]} {
  set out_dir $::env(FLOW_OUT)
}
file mkdir $out_dir/reports

set threads 6
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# LIBRARIES
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $kit/$file
  }
}

# DESIGN
if {[info exists input_db]} {
  read_db $out_dir/$input_db
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $ram_lef
  read_verilog $::env(FLOW_NETLIST)
  link_design scar
}
read_sdc $::env(FLOW_SDC)

# PARASITIC ESTIMATES
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers

set_dont_use $dont_use_cells
if {[info exists input_db]} {
  set_routing_layers -signal [join $route_layers -]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# STEP DATABASES
# With FLOW_STEP_SAVES=1 each stage also writes its database after every step that adds or sizes cells, into
# steps/ beside the stage databases, so that the steps can be compared (make stage-cells). Writing reads the
# database only, so the stage's own result does not change.
proc save_step {name} {
  if {[info exists ::env(FLOW_STEP_SAVES)] && $::env(FLOW_STEP_SAVES) eq "1"} {
    file mkdir $::out_dir/steps
    write_db $::out_dir/steps/$name.odb
  }
}

# CLOCK ARRIVAL
# A clock pin's arrival is the mean of its early and late rising latency at the slow corner, as the port budgets
# count it
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no clk arrival at [get_full_name $pin]"
}

# CONSTRAINTS BEHIND THE CLOCK TREE
# Port budgets count from the mean clock arrival at the registers once the tree stands, so the
# SDC is read again. The RAM clock pins get a wider hold uncertainty, which makes repair keep the
# RAM inputs' extra hold margin there alone.
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -hold $::ram_hold_uncertainty [ram_clock_pins]
}
