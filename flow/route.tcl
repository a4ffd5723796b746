source flow/settings.tcl
source flow/bus_fence.tcl
source flow/clock_arrival.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

read_db $build/cts.odb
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
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The overflow is the total of the router's final congestion table; edges
# over the adjusted capacity that still have free tracks do not count.
proc routed_overflow {command} {
  with_output_to_variable text {uplevel 1 $command}
  puts $text
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "route: no congestion table from global_route"
  }
  return $overflow
}
set overflow [routed_overflow {global_route -congestion_report_file $build/reports/congestion.rpt -verbose}]
puts "route: overflow $overflow after global route"
# the port budgets from the mean arrival on global routes
estimate_parasitics -global_routing
read_sdc_at_each_mean $sdc_func {ss ff}
estimate_parasitics -global_routing
report_clock_arrivals {ss ff}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
fence_bus_column
detailed_placement
check_placement -verbose
incr overflow [routed_overflow {global_route -end_incremental -verbose}]
puts "route: overflow $overflow after the repairs"

estimate_parasitics -global_routing
report_clock_arrivals {ss ff}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -global_route

write_db $build/global_route.odb
write_def $build/global_route.def

# A placement that misses by far at global route will not close in detailed
# routing, so the stage stops here, as it does on any overflow.
set global_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "route: setup slack %.1f ps and overflow %d at global route" $global_wns $overflow]
if {$global_wns < $route_stop_slack || $overflow > 0} {
  error "route: global route does not meet the limits to go on to detailed routing"
}

# antennas
check_antennas -report_file $build/reports/antenna_global.rpt

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/route.odb
write_def $build/route.def
