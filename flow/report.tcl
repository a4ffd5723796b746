source flow/settings.tcl
set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]

read_db $build/$stage.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# setup at the slow corner
report_worst_slack -max -digits 2
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# hold, with ideal clocks until the tree is built
report_worst_slack -min -digits 2

# electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 scan 0 plain 0 gates 0 taps 0]
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    set fixed_area [expr {$fixed_area + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
    }
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan
  }
  if {[string match DFF* $name]} {
    dict incr counts plain
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, cell area %.1f um2, SLVT %d (%.1f%%), scan flops %d, plain flops %d, clock gates %d, taps %d" \
  [dict get $counts cells] $cell_area [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
  [dict get $counts scan] [dict get $counts plain] [dict get $counts gates] [dict get $counts taps]]
puts [format "utilization %.2f%% of a core of %.1f um2" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] $core_area]
