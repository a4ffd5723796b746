source flow/settings.tcl
source flow/clock_arrival.tcl
set build $::env(FLOW_BUILD)
set final $build/final
file mkdir $final $build/reports

read_db $build/eco.odb
define_corners ss ff
foreach lib [corner_libs SS] {
  read_liberty -corner ss $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl

# fill
# Filler cells carry no metal above the rails, so they are placed after
# routing without touching a wire. Decap cells would.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final/norfork_rpt.odb
write_def $final/norfork_rpt.def
write_verilog -remove_cells $fill_cells $final/norfork_rpt.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final/norfork_rpt_power.v

# extraction and timing
# M8 and M9 carry only the grid, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/norfork_rpt.spef
read_spef $final/norfork_rpt.spef
read_sdc_at_each_mean $sdc_func {ss ff}
read_spef $final/norfork_rpt.spef

report_clock_arrivals {ss ff}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1
report_checks -path_delay min -scenes ss -group_path_count 5 -format end -digits 1
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route

# cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set rvt 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } elseif {[string match *_R [$master getName]]} {
    incr rvt
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "finish: %d cells, cell area %.1f um2, RVT %.1f%% and SLVT %.1f%% of cells, utilization %.2f%% of a core of %.1f um2" \
  $cells $cell_area [expr {100.0 * $rvt / $cells}] [expr {100.0 * $slvt / $cells}] \
  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] $core_area]
check_antennas -report_file $build/reports/antenna_final.rpt
drt::check_drc -output_file $build/reports/final_drc.rpt
