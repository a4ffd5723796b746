source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth/norfork_rpt.v
link_design norfork_rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$sizing_cell_area_um2 ne ""} {
  set sized_area $sizing_cell_area_um2
} else {
  set sized_area [expr {$cell_area * $placed_growth}]
}
puts [format "floorplan: synthesized cells %.1f um2, sized by %.1f um2, macros %.1f um2" $cell_area $sized_area $macro_area]

# outline
# Solve (aspect * h - 2m)(h - 2m) = core area for the die height h, round h to
# the height step, and give the core the width that keeps the utilization.
set core_area [expr {($sized_area + $macro_area) / $target_utilization}]
set m $core_margin
set a $target_aspect
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_height [expr {$height_step * round($die_height / $height_step)}]
set core_height [expr {$die_height - 2.0 * $m}]
set site_width 0.054
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2.0 * $m}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
set core_left $m
set core_right [expr {$die_width - $m}]
set core_bottom $m
set core_top [expr {$die_height - $m}]
set centre_x [expr {$die_width / 2.0}]
set bank_master [[$block findInst {u_bank[0].u_sram.u_macro}] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Banks of a row go west to east as MY, R0, MY, R0 with a channel between the
# two of each pair, so that both pin edges face it. The blank edges of the
# inner two face the bus column.
set column_gap [expr {$bus_column_width + 2.0 * $macro_halo}]
set west_end [expr {$centre_x - $column_gap / 2.0}]
set east_start [expr {$centre_x + $column_gap / 2.0}]
set bank_x [list \
  [expr {$west_end - 4 * $bank_width - 2 * $bank_channel}] \
  [expr {$west_end - 3 * $bank_width - $bank_channel}] \
  [expr {$west_end - 2 * $bank_width - $bank_channel}] \
  [expr {$west_end - $bank_width}] \
  $east_start \
  [expr {$east_start + $bank_width + $bank_channel}] \
  [expr {$east_start + 2 * $bank_width + $bank_channel}] \
  [expr {$east_start + 3 * $bank_width + 2 * $bank_channel}]]
set bank_orient {MY R0 MY R0 MY R0 MY R0}
set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom

for {set column 0} {$column < 8} {incr column} {
  place_macro -macro_name "u_bank\[$column\].u_sram.u_macro" \
    -location [list [lindex $bank_x $column] $north_y] -orientation [lindex $bank_orient $column]
  place_macro -macro_name "u_bank\[[expr {$column + 8}]\].u_sram.u_macro" \
    -location [list [lindex $bank_x $column] $south_y] -orientation [lindex $bank_orient $column]
}

# moment store under the north row and LDLT store over the south row, both at
# the east edge with their pins facing the solver
set moment_master [[$block findInst u_moment_store.u_sram.u_macro] getMaster]
set ldlt_master [[$block findInst u_solver.u_ldlt_store.u_macro] getMaster]
set store_x [expr {$core_right - [microns [$moment_master getWidth]]}]
set moment_y [expr {$north_y - 2.0 * $macro_halo - [microns [$moment_master getHeight]]}]
set ldlt_y [expr {$south_y + $bank_height + 2.0 * $macro_halo}]
place_macro -macro_name u_moment_store.u_sram.u_macro -location [list $store_x $moment_y] -orientation R0
place_macro -macro_name u_solver.u_ldlt_store.u_macro -location [list $store_x $ldlt_y] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# bus column
# The bus pipeline is fenced into the column, each flop row into its own band:
# the north row in the gap between the north banks, the south row in the gap
# between the south banks and the middle row between them. No other logic may
# enter the column.
set column_left [expr {$centre_x - $bus_column_width / 2.0}]
set column_right [expr {$centre_x + $bus_column_width / 2.0}]
set bands [dict create \
  north [list [expr {$core_top - $bank_height}] $core_top] \
  middle [list [expr {$core_bottom + $bank_height}] [expr {$core_top - $bank_height}]] \
  south [list $core_bottom [expr {$core_bottom + $bank_height}]]]
foreach {row pattern} $bus_rows {
  lassign [dict get $bands $row] low high
  set region [odb::dbRegion_create $block bus_$row]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($column_left * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($column_right * $dbu)}] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region bus_$row]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no cell matches $pattern for the $row row of the bus"
  }
  puts "floorplan: $members cells fenced into the $row band of the bus column"
}

# north and south pins
# Each bus and ring bit has one offset, used by its input on the north edge and
# its output on the south edge. Offsets skip the M5 straps of the grid.
set through_names {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(bus|ring)_in_(.*)$} $name -> kind bit]} {
    lappend through_names [list $kind $bit]
  }
}
set through_names [lsort -dictionary $through_names]

set pin_keep [expr {0.040 + 0.012}]
proc under_strap {x} {
  global core_left m5_offset m5_pitch m5_width m5_spacing pin_keep
  set phase [expr {fmod($x - $core_left - $m5_offset + $pin_keep, $m5_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m5_pitch}]
  }
  expr {$phase < 2 * $m5_width + $m5_spacing + 2 * $pin_keep}
}
set pin_count [llength $through_names]
set offsets {}
set x 0.0
while {[llength $offsets] < $pin_count} {
  if {[under_strap [expr {$centre_x + $x}]]} {
    set x [expr {$x + 0.048}]
    continue
  }
  lappend offsets $x
  set x [expr {$x + $bus_pin_pitch}]
}

# Centre the pins in the column on an M5 track, then place them again with
# the strap check at their final offsets.
set start [expr {0.012 + 0.048 * round(($centre_x - [lindex $offsets end] / 2.0 - 0.012) / 0.048)}]
set x $start
foreach entry $through_names {
  lassign $entry kind bit
  while {[under_strap $x]} {
    set x [expr {$x + 0.048}]
  }
  place_pin -pin_name ${kind}_in_$bit -layer $bus_pin_layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name ${kind}_out_$bit -layer $bus_pin_layer -location [list $x 0] -force_to_die_boundary
  set last_x $x
  set x [expr {$x + $bus_pin_pitch}]
}
puts [format "floorplan: %d through pins from x %.3f to %.3f um, column %.3f to %.3f um" \
  $pin_count $start $last_x $column_left $column_right]

# west pins: clocks in the middle, resets and scan around them
set west_names {clk ring_clk rst_n ring_rst_n scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set y [expr {0.012 + 0.048 * round(($die_height / 2.0 - 0.012) / 0.048)}]
set step 0
foreach name $west_names {
  set offset [expr {(($step + 1) / 2) * ($step % 2 ? 1 : -1) * $side_pin_pitch}]
  place_pin -pin_name $name -layer $side_pin_layer -location [list 0 [expr {$y + $offset}]] -force_to_die_boundary
  incr step
}

# east pins between the two stores
set east_names {prof_valid prof_ready prof_last}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend east_names "prof_data\[$bit\]"
}
set east_middle [expr {($ldlt_y + [microns [$ldlt_master getHeight]] + $moment_y) / 2.0}]
set y [expr {0.012 + 0.048 * round(($east_middle - 0.012) / 0.048) - (([llength $east_names] - 1) / 2) * $side_pin_pitch}]
foreach name $east_names {
  place_pin -pin_name $name -layer $side_pin_layer -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $side_pin_pitch}]
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
