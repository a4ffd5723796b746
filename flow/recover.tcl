source flow/settings.tcl
source flow/bus_fence.tcl
source flow/clock_arrival.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

read_db $build/route.odb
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

proc extracted_timing {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/recover.spef
  read_spef $::build/recover.spef
  read_sdc_at_each_mean $::sdc_func {ss ff}
  read_spef $::build/recover.spef
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# master, place and the net on each pin of every cell
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

# same place, pins and nets, and at most another threshold
proc same_wiring {old new} {
  expr {[footprint [lindex $old 0]] eq [footprint [lindex $new 0]] && [lrange $old 1 2] eq [lrange $new 1 2]}
}

# the cell without its threshold voltage
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}

proc report_thresholds {label} {
  set counts [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt] && ![regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
  puts [format "recover: %s %d cells, RVT %.2f%%, LVT %.2f%%, SLVT %.2f%%" $label $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

lassign [extracted_timing] setup hold
puts [format "recover: starts at setup %.1f ps, hold %.1f ps" $setup $hold]
report_thresholds before
report_power -corner ss

# The clock network, its gates and the port leaves keep their cells, so that
# the tree's arrivals and the port rows stay as balanced.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "recover: [llength $held] clock cells held"

# Each pass moves every cell whose output keeps the repair margin one
# threshold up (SLVT to LVT, LVT to RVT), from the most slack down, and
# times each move at once. A move that takes its drivers below the margin is
# taken back too, since the input load of a threshold differs a little. A higher threshold keeps the cell's footprint and
# pins, so no wire changes. Slower cells only add hold slack on data paths,
# and the clock cells are held, but hold is repaired after in case.
proc higher_threshold {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# worst slack at the drivers of a cell's inputs, whose load the move changes
proc input_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set slack [output_slack [$driver getInst]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc raise_thresholds {margin} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|ICG)} $master]} {
      continue
    }
    set higher [higher_threshold $master]
    if {$higher eq "" || [$db findMaster $higher] eq "NULL"} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack >= $margin} {
      lappend candidates [list $slack $inst $higher]
    }
  }
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack inst higher
    set master [$inst getMaster]
    set before [input_slack $inst]
    $inst swapMaster [$db findMaster $higher]
    set after [input_slack $inst]
    if {[output_slack $inst] < $margin || ($after < $before && $after < $margin)} {
      $inst swapMaster $master
    } else {
      incr moved
    }
  }
  puts "recover: $moved of [llength $candidates] cells with slack moved one threshold up"
  return $moved
}

set before [cell_state]
global_route -start_incremental
for {set pass 1} {$pass <= $recover_passes} {incr pass} {
  raise_thresholds $setup_margin
  report_thresholds "pass $pass"
  report_worst_slack -max -digits 1
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells
foreach inst $held {
  $inst setDoNotTouch 0
}

set after [cell_state]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [same_wiring [dict get $before $name] [dict get $after $name]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fence_bus_column
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A cell that changed only its threshold keeps its pins, so only the nets
# of new, moved, resized, rewired and removed cells are routed again.
set swapped 0
set touched {}
set now [cell_state]
dict for {name state} $now {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  if {[dict exists $before $name] && [same_wiring [dict get $before $name] $state]} {
    incr swapped
    continue
  }
  set names [lindex $state 2]
  if {[dict exists $before $name]} {
    lappend names {*}[lindex [dict get $before $name] 2]
  }
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name $net
    }
  }
}
set removed 0
dict for {name state} $before {
  if {[dict exists $now $name]} {
    continue
  }
  incr removed
  foreach net_name [lindex $state 2] {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "recover: $swapped cells changed threshold only, [expr {[dict size $now] - [dict size $before] + $removed}] cells added, $removed removed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/recover_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1

lassign [extracted_timing] setup hold
puts [format "recover: ends at setup %.1f ps, hold %.1f ps" $setup $hold]
report_thresholds after
report_power -corner ss
report_clock_arrivals {ss ff}

write_db $build/recover.odb
write_def $build/recover.def
