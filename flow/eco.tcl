source flow/settings.tcl
source flow/bus_fence.tcl
source flow/clock_arrival.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

read_db $build/recover.odb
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
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
# The port budgets count from a register chosen on the arrivals as timed
# when the SDC is read, so the SDC is read again on each extraction, and
# the parasitics once more after it for the loads it sets.
proc extracted_timing {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/eco.spef
  read_spef $::build/eco.spef
  read_sdc_at_each_mean $::sdc_func {ss ff}
  read_spef $::build/eco.spef
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# A group gate whose clock edge at its registers is slower than the limit
# takes the smallest size that meets it, or else the largest. Trial G's
# routed layout left 192 gated registers over the sign-off command's 60 ps
# at TT, behind gates that the tree stage had sized on estimated wires.
proc repair_group_gate_slew {sizes limit} {
  set db [ord::get_db]
  set repaired 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![is_group_gate $gate]} {
      continue
    }
    set slew [gate_slew $gate]
    if {$slew <= $limit} {
      continue
    }
    set original [[$gate getMaster] getName]
    set chosen [lindex $sizes end]
    foreach size $sizes {
      $gate swapMaster [$db findMaster $size]
      if {[gate_slew $gate] <= $limit} {
        set chosen $size
        break
      }
    }
    $gate swapMaster [$db findMaster $chosen]
    incr repaired
    puts [format "repair_group_gate_slew: %s %s to %s, slew %.1f to %.1f ps" [$gate getName] $original $chosen \
      $slew [gate_slew $gate]]
  }
  puts "repair_group_gate_slew: $repaired group gates resized against $limit ps"
  return $repaired
}

# sizes for the slew repair, weakest first
set group_gate_slew_sizes {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L \
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# Each round repairs on extracted wires, lets only new and resized cells
# move, takes the wires off every net whose pins changed and routes those
# again.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign [extracted_timing] setup hold
  puts [format "eco: round %d starts at setup %.1f ps, hold %.1f ps" $round $setup $hold]
  report_clock_arrivals {ss ff}

  set before [cell_state]
  global_route -start_incremental
  repair_group_gate_slew $group_gate_slew_sizes $leaf_slew_limit
  repair_tree_slew clk $leaf_sizes $leaf_slew_limit
  balance_port_leaves clk {ss ff} $port_leaf_sizes $port_tolerance 0
  balance_late_leaves clk {ss ff} $leaf_sizes $late_leaf_limit
  limit_sram_lead clk {ss ff} $sram_gate_sizes $sram_skew_budget
  if {$setup >= 0 && $hold >= 0 && $before eq [cell_state]} {
    global_route -end_incremental
    break
  }
  repair_design
  if {$setup < 0} {
    repair_timing -setup {*}$eco_setup_options
  }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_delay_cells

  set after [cell_state]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  fence_bus_column
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  dict for {name state} [cell_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round adds [expr {[dict size [cell_state]] - [dict size $before]}] cells and routes [dict size $touched] nets again"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
}

lassign [extracted_timing] setup hold
puts [format "eco: ends at setup %.1f ps, hold %.1f ps" $setup $hold]
report_clock_arrivals {ss ff}
check_antennas -report_file $build/reports/antenna_eco.rpt

write_db $build/eco.odb
write_def $build/eco.def
