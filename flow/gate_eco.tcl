# Release 1.1: a clock gate in front of each SRAM, as a functional ECO on
# the routed database of release 1.0
#
# Each SRAM's leaf buffer (clkbuf_sram_*) gives way to an ICG with the
# macro's ce_in net as enable and the nearest branch of the scan enable tree
# as test enable. The gate takes the buffer's place beside the clock pin and
# its size and feed are chosen so that the pin keeps its 1.0 arrival, and
# with it the clock's share of the macros' input hold. Repair rounds then run
# on extracted wires, and only the nets that changed are routed again.
source flow/settings.tcl
source flow/bus_fence.tcl
source flow/clock_arrival.tcl
set build $::env(FLOW_BUILD)
set start $::env(ECO_START)

# gate sizes tried at each SRAM, the first also the size placed, and how many
# tree levels above the removed leaf a gate may take its clock from
set sram_gate_sizes {ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
  ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set sram_gate_lift 1
# An SRAM pin later than its 1.0 arrival costs hold buffers on that SRAM's
# inputs alone, while a shift at the other loads of its feed moves whole
# branches of registers, port rows among them, and the 1.0 port balancing
# then chases it up the tree (run 018). The SRAM's miss therefore counts at
# a quarter of theirs.
set sram_gate_weight 0.25
# Sign-off holds clock pins to 60 ps of slew at the typical corner, and the
# register leaves keep to leaf_slew_limit at SS. The gates that meet that
# limit at the heavy SRAM clock pin load their feed five times as much as the
# leaf buffer did, so the gates are held to 60 ps at SS instead.
set sram_gate_slew_limit 60.0
file mkdir $build/reports

read_db $start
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc extracted_timing {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/eco.spef
  read_spef $::build/eco.spef
  read_sdc_at_each_mean $::sdc_func {ss ff}
  read_spef $::build/eco.spef
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Lets only the cells that are new or changed since $before move in
# legalisation, then takes the wires off every net on them.
proc legalise_and_free {before} {
  set block [ord::get_db_block]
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
  set touched [dict create]
  dict for {name state} [cell_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach name [dict keys $::extra_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set ::extra_touched [dict create]
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}
set extra_touched [dict create]

proc route_touched {} {
  with_output_to_variable text {global_route -end_incremental -verbose}
  puts $text
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "gate_eco: no congestion table from global_route"
  }
  puts "gate_eco: overflow $overflow after global route"
  if {$overflow > 0} {
    error "gate_eco: global route overflows"
  }
  detailed_route -output_drc $::build/reports/gate_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] end] -verbose 1
}

# the branch of the scan enable tree whose driver stands nearest a point:
# every net reached from the scan_en port through buffers alone
proc scan_enable_nets {} {
  set nets {}
  set todo [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc nearest_net {nets x y} {
  set best NULL
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc sram_macros {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inst
  }
}

proc clock_pin {macro} {
  get_pins "[$macro getName]/clk"
}

# arrival of an SRAM clock pin at both scenes
proc macro_arrivals {macro} {
  list [pin_arrival [clock_pin $macro] clk ss] [pin_arrival [clock_pin $macro] clk ff]
}

proc latest_registers {} {
  set latest {}
  foreach scene {ss ff} {
    lassign [arrival_summary [register_arrivals clk $scene]] mean low high
    lappend latest $scene $high
  }
  return $latest
}

proc feed_levels {net levels} {
  set feeds [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend feeds $net
  }
  return $feeds
}

# clock pins of the buffers and registers that a feed net drives, the gates
# aside
proc feed_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

proc load_arrivals {pins} {
  set arrivals [dict create]
  foreach name $pins {
    set pin [get_pins $name]
    dict set arrivals $name [list [pin_arrival $pin clk ss] [pin_arrival $pin clk ff]]
  }
  return $arrivals
}

proc load_shift {pins targets} {
  set shift 0.0
  foreach name $pins {
    if {![dict exists $targets $name]} {
      continue
    }
    lassign [dict get $targets $name] target_ss target_ff
    set pin [get_pins $name]
    set shift [expr {max($shift, abs([pin_arrival $pin clk ss] - $target_ss), abs([pin_arrival $pin clk ff] - $target_ff))}]
  }
  return $shift
}

# 1.0 arrivals at the SRAM pins and at the other loads of each leaf's feed,
# on the same estimated wires as the trials below
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
set targets [dict create]
set feed_targets [dict create]
foreach macro [sram_macros] {
  dict set targets [$macro getName] [macro_arrivals $macro]
  set leaf [[[$macro findITerm clk] getNet] getFirstOutput]
  if {$leaf ne "NULL"} {
    foreach net [feed_levels [[[$leaf getInst] findITerm A] getNet] [expr {max($sram_gate_lift, 2)}]] {
      set feed_targets [dict merge $feed_targets [load_arrivals [feed_loads $net]]]
    }
  }
}
set latest [latest_registers]
report_clock_arrivals {ss ff}

# the gates
set before [cell_state]
set scan_nets [scan_enable_nets]
set gates {}
foreach macro [sram_macros] {
  set pin [$macro findITerm clk]
  set clock_net [$pin getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_sram_* [[$driver getInst] getName]]} {
    error "gate_eco: [$macro getName] has no SRAM leaf of its own"
  }
  if {[llength [$clock_net getITerms]] != 2} {
    error "gate_eco: the leaf net of [$macro getName] has other loads"
  }
  set leaf [$driver getInst]
  set feed [[$leaf findITerm A] getNet]
  set enable [[$macro findITerm ce_in] getNet]
  lassign [$leaf getLocation] x y
  set test_enable [nearest_net $scan_nets $x $y]
  set name [regsub {u_macro$} [$macro getName] u_clock_gate.u_icg]
  set gate [odb::dbInst_create $block [$db findMaster [lindex $sram_gate_sizes 0]] $name]
  odb::dbInst_destroy $leaf
  [$gate findITerm CLK] connect $feed
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $test_enable
  [$gate findITerm GCLK] connect $clock_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set extra_touched [$feed getName] 1
  lappend gates [list $macro $gate]
  puts [format "gate_eco: %s enabled by %s, test enable %s, clock from %s" $name [$enable getName] \
    [$test_enable getName] [$feed getName]]
}
estimate_parasitics -placement

# Size and feed of the gates: the gates on one feed net take one size of
# sram_gate_sizes and are fed from that net or from up to sram_gate_lift
# levels above it. A gate loads its feed more than the leaf did (the largest
# sizes five times as much), which delays the other leaves on that net and
# their registers, port rows among them. The choice therefore brings the
# SRAM pins and the other loads of those nets nearest their 1.0 arrivals at
# both scenes, the SRAM pins weighted by sram_gate_weight, with each lead
# within the budget and each edge within the leaf slew limit.
set groups [dict create]
foreach entry $gates {
  lassign $entry macro gate
  dict lappend groups [[$gate findITerm CLK] getNet] $entry
}
dict for {original_feed group} $groups {
  set feeds [feed_levels $original_feed $sram_gate_lift]
  set loads [concat {*}[lmap net $feeds {feed_loads $net}]]
  set best {}
  foreach feed $feeds {
    foreach entry $group {
      set clock_iterm [[lindex $entry 1] findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $feed
    }
    foreach size $sram_gate_sizes {
      set fits 1
      set worst_slew 0.0
      foreach entry $group {
        lassign $entry macro gate
        $gate swapMaster [$db findMaster $size]
      }
      set shift [load_shift $loads $feed_targets]
      set miss $shift
      foreach entry $group {
        lassign $entry macro gate
        set pin [clock_pin $macro]
        lassign [dict get $targets [$macro getName]] target_ss target_ff
        lassign [macro_arrivals $macro] at_ss at_ff
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$slew > $sram_gate_slew_limit || [sram_lead $pin clk $latest] > $sram_skew_budget} {
          set fits 0
        }
        set miss [expr {max($miss, $sram_gate_weight * max(abs($at_ss - $target_ss), abs($at_ff - $target_ff)))}]
      }
      puts [format "gate_eco: trial %s from %s: other loads %.1f ps, weighted miss %.1f ps, SRAM clock slew %.1f ps%s" \
        $size [$feed getName] $shift $miss $worst_slew [expr {$fits ? "" : ", out of the lead budget or slew limit"}]]
      if {$fits && ($best eq "" || $miss < [lindex $best 0])} {
        set best [list $miss $feed $size $shift]
      }
    }
  }
  if {$best eq ""} {
    error "gate_eco: no size or feed of the gates on [$original_feed getName] keeps their SRAMs within the lead budget and the slew limit"
  }
  lassign $best miss feed size shift
  dict set extra_touched [$feed getName] 1
  foreach entry $group {
    lassign $entry macro gate
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $feed
    $gate swapMaster [$db findMaster $size]
  }
  foreach entry $group {
    lassign $entry macro gate
    lassign [dict get $targets [$macro getName]] target_ss target_ff
    lassign [macro_arrivals $macro] at_ss at_ff
    puts [format "gate_eco: %s as %s from %s, pin at %.1f / %.1f ps against 1.0's %.1f / %.1f (ss / ff), lead %.1f ps, other loads moved %.1f ps at most" \
      [$gate getName] $size [$feed getName] $at_ss $at_ff $target_ss $target_ff [sram_lead [clock_pin $macro] clk $latest] $shift]
  }
}

# The added load on each feed is then met by sizing its driver and the
# driver above it, each kept at the size that brings the loads of the three
# nets and the gated SRAM pins nearest their 1.0 arrivals, weighted as above.
foreach feed [lsort -unique [lmap entry $gates {[[lindex $entry 1] findITerm CLK] getNet}]] {
  set nets [feed_levels $feed 2]
  set loads [concat {*}[lmap net $nets {feed_loads $net}]]
  set macros {}
  foreach entry $gates {
    if {[[[lindex $entry 1] findITerm CLK] getNet] eq $feed} {
      lappend macros [lindex $entry 0]
    }
  }
  foreach net [lrange $nets 0 end-1] {
    set driver [[$net getFirstOutput] getInst]
    set original [[$driver getMaster] getName]
    set best {}
    foreach size [concat [list $original] [lsearch -all -inline -not -exact $leaf_sizes $original]] {
      $driver swapMaster [$db findMaster $size]
      set miss [load_shift $loads $feed_targets]
      foreach macro $macros {
        lassign [dict get $targets [$macro getName]] target_ss target_ff
        lassign [macro_arrivals $macro] at_ss at_ff
        set miss [expr {max($miss, $sram_gate_weight * max(abs($at_ss - $target_ss), abs($at_ff - $target_ff)))}]
      }
      if {$best eq "" || $miss < [lindex $best 0] - 0.2} {
        set best [list $miss $size]
      }
    }
    lassign $best miss size
    $driver swapMaster [$db findMaster $size]
    dict set extra_touched [[[$driver findITerm A] getNet] getName] 1
    puts [format "gate_eco: driver %s from %s to %s, weighted miss %.1f ps" [$driver getName] $original $size $miss]
  }
}

set nets [legalise_and_free $before]
puts "gate_eco: [llength $gates] gates placed, $nets nets routed again"
route_touched

# The gates take the place of the SRAM leaves in the lead limit, sized from
# the gate list alone.
proc limit_gate_lead {sizes budget} {
  set db [ord::get_db]
  set latest [latest_registers]
  set changed 0
  foreach macro [sram_macros] {
    set pin [clock_pin $macro]
    set gate [[[$macro findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      error "limit_gate_lead: [$macro getName] has no clock gate of its own"
    }
    set gate [$gate getInst]
    set original [[$gate getMaster] getName]
    set lead [sram_lead $pin clk $latest]
    if {$lead <= $budget} {
      continue
    }
    set best $original
    set best_lead $lead
    foreach size $sizes {
      $gate swapMaster [$db findMaster $size]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set trial [sram_lead $pin clk $latest]
      if {$slew > $::sram_gate_slew_limit} {
        continue
      }
      if {$trial <= $budget || ($best_lead > $budget && $trial < $best_lead)} {
        set best $size
        set best_lead $trial
      }
    }
    $gate swapMaster [$db findMaster $best]
    puts [format "limit_gate_lead: %s from %s to %s, lead %.1f to %.1f ps against %.1f" [$gate getName] \
      $original $best $lead [sram_lead $pin clk $latest] $budget]
    incr changed
  }
  return $changed
}

# repair rounds on extracted wires, as in the 1.0 ECO stage
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign [extracted_timing] setup hold
  puts [format "gate_eco: round %d starts at setup %.1f ps, hold %.1f ps" $round $setup $hold]
  report_clock_arrivals {ss ff}

  set before [cell_state]
  global_route -start_incremental
  balance_port_leaves clk {ss ff} $leaf_sizes $port_tolerance
  limit_gate_lead $sram_gate_sizes $sram_skew_budget
  if {$setup >= 0 && $hold >= $eco_hold_margin && $before eq [cell_state]} {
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
  set added [expr {[dict size [cell_state]] - [dict size $before]}]
  set nets [legalise_and_free $before]
  puts "gate_eco: round $round adds $added cells and routes $nets nets again"
  route_touched
}

lassign [extracted_timing] setup hold
puts [format "gate_eco: ends at setup %.1f ps, hold %.1f ps" $setup $hold]
report_clock_arrivals {ss ff}
set latest [latest_registers]
foreach macro [sram_macros] {
  set gate [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
  lassign [macro_arrivals $macro] at_ss at_ff
  puts [format "gate_eco: %s %s, pin at %.1f / %.1f ps (ss / ff), lead %.1f ps" [$gate getName] \
    [[$gate getMaster] getName] $at_ss $at_ff [sram_lead [clock_pin $macro] clk $latest]]
}
check_antennas -report_file $build/reports/antenna_gate_eco.rpt

write_db $build/eco.odb
write_def $build/eco.def
