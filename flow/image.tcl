source flow/settings.tcl
set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$stage eq "final"} {
  read_def $build/final/norfork_rpt.def
} else {
  read_def $build/$stage.def
}

file mkdir $build/images
# cells, macros and signal wires, without the grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/images/$stage.png

