source flow/settings.tcl
set view $::env(VIEWS_VIEW)
set output $::env(VIEWS_OUT)

read_db $::env(VIEWS_DB)

# abstract
# M1 to M7 and the implants are closed over the whole die. The M9 straps are
# the supply pins, and M8 and M9 keep their straps as obstructions, so that
# the SoC's grid continues over the block.
if {$view eq "lef"} {
  write_abstract_lef -edge_detail 0 $output
  exit
}

# timing model of one corner
# Only this corner's libraries are loaded, because with several corners in
# one run the model takes the slow corner's clock-to-output.
set corner [string toupper $view]
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

# M8 and M9 carry only the grid, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc constraints/norfork_rpt_views.sdc
write_timing_model -library_name norfork_rpt_[string tolower $corner] -cell_name norfork_rpt $output

# The model gives the area of the cells inside. The SoC places the whole
# die, so the die area is written instead.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set file [open $output]
set text [read $file]
close $file
if {[regsub {(cell \("norfork_rpt"\) \{\s*area : )[0-9.]+;} $text "\\1$die_area;" text] != 1} {
  error "no area of norfork_rpt in $output"
}
set file [open $output w]
puts -nonewline $file $text
close $file
