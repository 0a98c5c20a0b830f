set input_db [file tail $::env(FLOW_CLOCK_DB)]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_constraints_with_tree
set table_file $::env(FLOW_CLOCK_TABLE)

# TREE
# Each clock net's loads with the net and its driver, so that every register's path to the port can be traced
set channel [open $table_file.tree w]
puts $channel "pin\tnet\tdriver"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts $channel "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t[$net getName]\t$driver"
    }
  }
}
close $channel

# ARRIVALS
# Every clk register's clock on the placement estimate that the tree builder balances on, and on the extraction
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ne $ram_master && ![string match $clock_gate_pattern $master]} {
    lappend registers $pin
  }
}
estimate_parasitics -placement
set estimates [lmap pin $registers {clock_arrival $pin}]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $rc_rules
}
set channel [open $table_file.new w]
puts $channel "pin\testimate_ns\textracted_ns"
foreach pin $registers estimate $estimates {
  puts $channel "[get_full_name $pin]\t$estimate\t[clock_arrival $pin]"
}
close $channel
file rename -force $table_file.new $table_file
puts "clock_estimate: [llength $registers] registers in $table_file"
