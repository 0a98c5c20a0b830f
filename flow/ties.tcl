# TIE NETS
# Synthesis gives every register without a reset one tie-high cell for its reset pin, so a single tie net reaches
# over 10,000 pins. Release 1.7's placement met the fanout limit on it with a tree of some 1,900 timing buffers. A
# constant needs no tree: each run of up to tie_net_fanout loads along the scan stripes gets a tie cell of its own,
# placed among them, and the placer then legalizes it with the rest.
proc split_tie_nets {} {
  set created 0
  set split 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [plain_name [$inst getName]]
    if {[$master getName] ni $::tie_masters || [string match spare_* $name] || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $::tie_net_fanout || [llength [$net getBTerms]] > 0} {
      continue
    }
    set keyed {}
    foreach iterm $loads {
      lassign [serpentine_key [$iterm getInst]] stripe along
      lappend keyed [list $stripe $along $iterm]
    }
    set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    for {set i 0} {$i < [llength $sorted]} {incr i $::tie_net_fanout} {
      set group [lrange $sorted $i [expr {$i + $::tie_net_fanout - 1}]]
      if {$i == 0} {
        set tie $inst
      } else {
        set tie [odb::dbInst_create $::block $master "tie_split_$created"]
        set new_net [odb::dbNet_create $::block "tie_split_net_$created"]
        [$tie findITerm [[$output getMTerm] getName]] connect $new_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $new_net
        }
        incr created
      }
      set x_sum 0
      set y_sum 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
      }
      $tie setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
    incr split
  }
  puts "ties: $split tie nets split, $created tie cells added"
}
