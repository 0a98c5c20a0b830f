set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set out_dir $::env(FLOW_OUT)
set corner $::env(FLOW_REPORT_CORNER)
set report_file $::env(FLOW_REPORT)
set_thread_count $::env(FLOW_THREADS)

# ONE CORNER ON THE SIGN-OFF'S EXTRACTION
define_corners $corner
foreach file [dict get $corner_libs $corner] {
  read_liberty -corner $corner $kit/$file
}
read_db $out_dir/5_route.odb
if {![file exists $::env(FLOW_SPEF)]} {
  error "bist_enable_paths: no extraction $::env(FLOW_SPEF)"
}
read_spef $::env(FLOW_SPEF)

# The constraints must be read without a warning, since a dropped check is only a warning
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(FLOW_SDC)} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "bist_enable_paths: $::env(FLOW_SDC) can't be read: $message"
}
set warnings [regexp -all -nocase -line {^\s*\[?warning} $messages]
if {$warnings} {
  error "bist_enable_paths: $::env(FLOW_SDC) gave $warnings warnings"
}
set_propagated_clock [all_clocks]

# EVERY A_BIST_EN PIN, BOTH CHECKS
set clk_period [get_property [get_clocks clk] period]
set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $ram_master"] -filter "lib_pin_name == A_BIST_EN"]
if {[llength $pins] != 12} {
  error "bist_enable_paths: [llength $pins] A_BIST_EN pins, not 12"
}
set report [open $report_file.new w]
set summary {}
set problems {}
foreach pin $pins {
  set name [get_full_name $pin]
  foreach {delay check} {max setup min hold} {
    with_output_to_variable text {report_checks -to $pin -path_delay $delay -digits 3 -fields {slew cap}}
    puts $report $text
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+data check $check time\$" $text -> margin]} {
      lappend problems "$name: no data check $check path at $corner"
      continue
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $text -> slack]} {
      lappend problems "$name: $check path at $corner without a slack line"
      continue
    }
    regexp -line {^Startpoint: (\S+)} $text -> start

    # The required time against the RAM clock of the launching cycle: setup must fall before that cycle's next
    # edge, hold at or after its own edge, or the margins are on the wrong edge
    set edges [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock clk \(rise edge\)$} $text]
    set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay \(propagated\)$} $text]
    if {[llength $edges] != 6 || [llength $latencies] != 6 ||
        ![regexp -line {^\s*(-?[0-9.]+)\s+data required time$} $text -> required]} {
      lappend problems "$name: $check path at $corner not understood"
      continue
    }
    set launch [lindex $edges 2]
    set ram_clock [lindex $latencies 4]
    set window [expr {$required - $launch - $ram_clock}]
    if {$check eq "setup" && ($window <= 0 || $window > $clk_period)} {
      lappend problems [format "%s: setup required %.3f ns after the launching edge's RAM clock, not within one period" \
        $name $window]
    }
    if {$check eq "hold" && ($window < 0 || $window > $clk_period)} {
      lappend problems [format "%s: hold required %.3f ns after the launching edge's RAM clock, not within one period" \
        $name $window]
    }
    lappend summary [format "%-6s %-44s %8.3f %8.3f %8.3f  %s" $check $name $margin $window $slack $start]
    if {$slack < 0} {
      lappend problems "$name: $check slack $slack ns at $corner"
    }
  }
}
puts $report "window: required time less the launching edge and the RAM's clock latency in that cycle, ns"
puts $report "check  pin                                            margin   window    slack  startpoint"
puts $report [join [lsort -index 4 -real $summary] \n]
close $report
foreach problem $problems {
  puts "bist_enable_paths: $problem"
}
if {[llength $problems]} {
  file rename -force $report_file.new $report_file.failed
  exit 1
}
file rename -force $report_file.new $report_file
puts "bist_enable_paths: 12 pins, setup and hold data checks met at $corner in $report_file"
