set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set out_dir build/flow
if {[info exists ::env(FLOW_OUT)]} {
  set out_dir $::env(FLOW_OUT)
}
set design $out_dir/3_place.def
if {[info exists ::env(FLOW_PICTURE_DEF)]} {
  set design $::env(FLOW_PICTURE_DEF)
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $ram_lef
read_def $design

set image [file normalize $out_dir/[file rootname [file tail $design]].png]
if {[info exists ::env(FLOW_PICTURE)]} {
  set image [file normalize $::env(FLOW_PICTURE)]
}
set width 1700
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set width $::env(FLOW_PICTURE_WIDTH)
}

# Cells, RAMs and pins; the supply straps and wires would hide the placement at this size
save_image -width $width -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/Metal5 false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
