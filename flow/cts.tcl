source flow/settings.tcl
source flow/bus_fence.tcl
source flow/clock_arrival.tcl
set build $::env(FLOW_BUILD)

read_db $build/scan_stitch.odb
define_corners ss ff
foreach lib [corner_libs SS] {
  read_liberty -corner ss $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner ff $lib
}
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
  set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SRAM clock gates
# Each SRAM's clock pin is driven by its own clock gate (the wrapper's
# u_clock_gate.u_icg). The tree builder would put the gates on a tree of
# their own, early against the registers, so their clock pins are taken off
# before the tree and hung on a register leaf's feed after it, beside the
# SRAM, in place of the leaf buffer that release 1.0 added there.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: [$inst getName] has no clock gate of its own"
  }
  set gate [$driver getInst]
  set pin [$gate findITerm CLK]
  lappend sram_clocks [list $inst $gate [$pin getNet]]
  $pin disconnect
}
set sram_gates [lmap entry $sram_clocks {lindex $entry 1}]

# group clock gates
# A register group's gate is copied until each copy drives at most
# group_gate_fanout registers within group_gate_span, and each copy stands at the
# centre of its registers and is a sink of the free tree, so that the gated
# registers share the tree with their neighbours down to a leaf. Separate
# trees for the gates, fed from the free tree at a chosen level, gave up to
# 134 ps of skew, or 4,769 hold buffers, on trial layouts (run 026).
proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $index] $sink]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]
}

proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

set group_gates {}
set copies 0
foreach inst [$block getInsts] {
  if {![is_group_gate $inst]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne [[$block findBTerm clk] getNet]} {
    error "cts: [$inst getName] is not clocked by clk"
  }
  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    error "cts: [$inst getName] drives no register"
  }
  set clusters [split_sinks $sinks $group_gate_fanout [expr {round($group_gate_span * $dbu)}]]
  place_near $inst {*}[sink_centre [lindex $clusters 0]]
  lappend group_gates $inst
  set number 0
  foreach cluster [lrange $clusters 1 end] {
    incr number
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$number"]
    set net [odb::dbNet_create $block "[$gated getName]_$number"]
    $net setSigType CLOCK
    [$copy findITerm CLK] connect [$pin getNet]
    [$copy findITerm ENA] connect [[$inst findITerm ENA] getNet]
    [$copy findITerm SE] connect [[$inst findITerm SE] getNet]
    [$copy findITerm GCLK] connect $net
    foreach sink $cluster {
      $sink disconnect
      $sink connect $net
    }
    place_near $copy {*}[sink_centre $cluster]
    lappend group_gates $copy
    incr copies
  }
}
puts "cts: [llength $group_gates] group clock gates, $copies of them copies"

# trunks
# Each clock enters through a buffer at its west pin and runs to a root
# buffer from which the tree is built. The clk root stands at mid-height just
# west of the bus column, near the centre of the die, and the ring_clk root
# at the centroid of its registers.
proc register_centroid {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc build_trunk {port x y} {
  global db block
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set port_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${port}_port_buffer]
  set root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] ${port}_root]
  set trunk [odb::dbNet_create $block ${port}_trunk]
  set root_net [odb::dbNet_create $block ${port}_root_net]
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $trunk
  [$root findITerm A] connect $trunk
  [$root findITerm Y] connect $root_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  place_near $port_buffer [$box xMin] [$box yMin]
  place_near $root $x $y
  $trunk setSigType CLOCK
  $root_net setSigType CLOCK
  return $root_net
}

set column_left [$core xMax]
foreach region [$block getRegions] {
  if {[string match bus_* [$region getName]]} {
    set column_left [[lindex [$region getBoundaries] 0] xMin]
  }
}
set die [$block getDieArea]
set clk_root [build_trunk clk [expr {$column_left - round(3.0 * $dbu)}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set ring_root [build_trunk ring_clk {*}[register_centroid [[$block findBTerm ring_clk] getNet]]]

# clock gates
# The lane and solver gates are moved beside the clk root, so that their gated trees start
# from the middle of the die as the free tree does. Their enables come from
# registers with most of a cycle to spare.
set gated_nets {}
set gate_row 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates && $inst ni $group_gates} {
    incr gate_row
    place_near $inst [expr {$column_left - round(8.0 * $dbu)}] \
      [expr {([$die yMin] + [$die yMax]) / 2 + round(2.16 * $dbu) * $gate_row}]
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
detailed_placement

# tree
# The gated trees are built first, so that the free tree is balanced against
# the latency behind each gate. Clock wires are estimated on M5, which has
# well under the platform's clock wire resistance.
set tree_options [list -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -apply_ndr $cts_ndr {*}$cts_tool_options]
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] {*}$tree_options

clock_tree_synthesis -clk_nets [list [$clk_root getName] [$ring_root getName]] {*}$tree_options

# SRAM gates onto the register tree
# Each SRAM gate is fed from the feed of the register leaf nearest its SRAM's
# clock pin within its own tree (clk, or the solver's gated clock for the
# LDLT store), a level or more above that leaf, so that the SRAM is clocked a
# little before its registers. Its inputs need about 50 ps of hold, which the
# early clock pays for in place of hold buffers, and its read and write paths
# have time to spare.
proc tree_source {net sources} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[lsearch -exact $sources $net] >= 0} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [$driver getInst] 1
    }
  }
}
set sources [concat [list $clk_root] $gated_nets]
set clk_net [[$block findBTerm clk] getNet]
foreach entry $sram_clocks {
  lassign $entry inst gate original
  set source [expr {$original eq $clk_net ? $clk_root : $original}]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  foreach leaf [dict keys $leaves] {
    if {[tree_source [[$leaf findITerm Y] getNet] $sources] ne $source} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no register leaf for [$inst getName]"
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_lead} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  $gate swapMaster [$db findMaster $sram_gate_size]
  [$gate findITerm CLK] connect $feed
  place_near $gate [expr {$pin_x - [[$gate getMaster] getWidth]}] $pin_y
  puts [format "cts: %s clocked by %s (%s), fed beside %s %.1f um away" [$inst getName] [$gate getName] \
    $sram_gate_size [$best getName] [expr {double($best_distance) / $dbu}]]
}

detailed_placement

# timing after the tree
# The SDC is read again with the tree in place, so that the port budgets
# count from the mean arrival of the built tree. The reference register is
# chosen from the arrivals as timed when the SDC is read, so the parasitics
# are estimated first, and again after it for the loads it sets.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_at_each_mean $sdc_func {ss ff}
estimate_parasitics -placement
report_clock_arrivals {ss ff}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# group gates to the mean arrival, within the slew limit, and the leaves
# that feed them sized for their new load; then the gates once more, since
# a stronger leaf moves them. The port rows come after, against the mean
# that the gates leave (on run 027 the gates, sized after the rows, moved
# the rows by 2 ps).
balance_group_gates clk {ss ff} $group_gate_sizes
repair_tree_slew clk $leaf_sizes $leaf_slew_limit
balance_late_leaves clk {ss ff} $leaf_sizes $late_leaf_limit
repair_tree_slew clk $leaf_sizes $leaf_slew_limit
balance_group_gates clk {ss ff} $group_gate_sizes

# port registers to the mean arrival
gather_port_leaves clk
fence_bus_column
detailed_placement
estimate_parasitics -placement
balance_port_leaves clk {ss ff} $port_leaf_sizes $port_tolerance
# The port rows' branch sizing also moves the other leaves below those
# branches; they are brought back before the SRAM gates are set.
balance_late_leaves clk {ss ff} $leaf_sizes $late_leaf_limit
remove_dangling_clock_buffers
limit_sram_lead clk {ss ff} $sram_gate_sizes $sram_skew_budget
raise_late_srams clk {ss ff} $sram_gate_sizes $sram_skew_budget $sram_lead_floor
detailed_placement
estimate_parasitics -placement
read_sdc_at_each_mean $sdc_func {ss ff}
estimate_parasitics -placement
report_clock_arrivals {ss ff}

# repair with the tree in place
repair_design
repair_timing -setup -setup_margin $setup_margin
# The delay cells serve hold repair alone, mostly at the SRAM inputs, which
# need about 50 ps each.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
fence_bus_column
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals {ss ff}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build/cts.odb
write_def $build/cts.def
