source flow/settings.tcl
source flow/bus_fence.tcl
set build $::env(FLOW_BUILD)

read_db $build/place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock source of a flop, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by domain
set clk_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend clk_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan_stitch: [$inst getName] has no clock from a port" }
  }
}
puts "scan_stitch: [llength $clk_flops] clk flops, [llength $ring_flops] ring_clk flops"

# The chain leaves its west pin along the upper half of its set and comes
# back along the lower half, in columns walked up and down in turn, so that
# both ends stay near the west edge.
set column_width [expr {round(4.32 * $dbu)}]
proc column_walk {flops ascending} {
  global column_width
  set columns [dict create]
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend columns [expr {$x / $column_width}] [list $inst $x $y]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set members [lsort -integer -index 2 [dict get $columns $key]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

proc loop_order {flops} {
  set by_y [lsort -integer -decreasing -index 2 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $by_y] / 2}]
  set upper [lmap entry [lrange $by_y 0 [expr {$half - 1}]] {lindex $entry 0}]
  set lower [lmap entry [lrange $by_y $half end] {lindex $entry 0}]
  concat [column_walk $upper 1] [column_walk $lower 0]
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port.
proc first_stage {inst} {
  regexp {(^|\.)u_(sync|rst)_[^.]*\.stage1} [$inst getName]
}
proc fix_chain_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: a chain holds only synchronizer stages"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# chain 0: ring_clk; chains 1 to 15: clk, in stripes of equal count from
# north to south
set chains [dict create 0 [fix_chain_end [loop_order $ring_flops]]]
set by_y [lsort -integer -decreasing -index 2 [lmap inst $clk_flops {list $inst {*}[centre $inst]}]]
set stripes 15
set total [llength $by_y]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set first [expr {$stripe * $total / $stripes}]
  set last [expr {($stripe + 1) * $total / $stripes - 1}]
  set members [lmap entry [lrange $by_y $first $last] {lindex $entry 0}]
  dict set chains [expr {$stripe + 1}] [fix_chain_end [loop_order $members]]
}

# port cells
proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set output_gate [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

# stitching
# SDFH has QN alone, so each flop's SI takes the inverted state of the one
# before it and the chain inverts at every stage.
set ties {}
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net
  place_near $buffer {*}[port_location "scan_in\[$chain\]"]

  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # The chain reaches its port through an AND with scan_en, so that scan_out
  # stays 0 in functional operation, as in the RTL, whatever the last flop
  # holds. The gate's enable pin joins the scan enable tree below.
  set gate [odb::dbInst_create $block $output_gate "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $net
  place_near $gate {*}[port_location "scan_out\[$chain\]"]

  # the port buffer that placement left on the tied output takes the chain
  set out_net [$scan_out getNet]
  set out_driver [$out_net getFirstOutput]
  if {$out_driver ne "NULL" && [string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    set out_buffer [$out_driver getInst]
    set input [$out_buffer findITerm A]
    lappend ties [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getNet]
        $iterm disconnect
      }
    }
    set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    place_near $out_buffer {*}[port_location "scan_out\[$chain\]"]
  }
  puts "scan_stitch: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# chain file
# One line for each chain, followed by one line for each of its cells from
# scan_in to scan_out, named as in the netlist.
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# norfork_rpt scan chains, written by flow/scan_stitch.tcl"
dict for {chain order} $chains {
  set first [lindex $order 0]
  set clock [clock_port [$first findITerm CLK]]
  puts $chain_file "chain $chain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] clock $clock edge rising scan_en scan_en length [llength $order]"
  set position 0
  foreach inst $order {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "scan_stitch: [$inst getName] is no rising edge scan flop"
    }
    puts $chain_file "cell $chain $position [string map {\\ {}} [$inst getName]] inverting"
    incr position
  }
}
close $chain_file

# tie cells left without loads
set removed_ties 0
foreach net [lsort -unique $ties] {
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
      incr removed_ties
    }
    odb::dbNet_destroy $net
  }
}
puts "scan_stitch: $removed_ties tie cells removed"

# scan enable tree
# The enable is rebuilt from the port as three levels of buffers: one per
# tile of about 11 um at the pins, one per tile of about 54 um above them and
# a root at the west pin, in place of the buffers and inverter pairs that
# placement's repair put in for fanout alone.
proc enable_pins {net inverted} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend pins {*}[enable_pins $output [expr {$inverted ^ [string match INV* $master]}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      error "scan_stitch: [$inst getName] takes the inverted scan enable"
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
set enable_loads [enable_pins $scan_enable 0]
foreach iterm $enable_loads {
  $iterm disconnect
}

# Each level groups its loads by tile and fence group, drives each group
# from a new buffer at the loads' centroid, and returns the buffers' inputs.
# A tile with more loads than max_loads is split along x, because the
# densest tiles (the ring's shadow registers) hold over a hundred flops.
proc buffer_level {loads tile master prefix max_loads} {
  global block
  set tiles [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set key [list [expr {$x / $tile}] [expr {$y / $tile}] [bus_group $inst]]
    dict lappend tiles $key [list $iterm $x $y]
  }
  set groups [dict create]
  dict for {key members} $tiles {
    set count [llength $members]
    set parts [expr {($count + $max_loads - 1) / $max_loads}]
    set size [expr {($count + $parts - 1) / $parts}]
    set sorted [lsort -integer -index 1 $members]
    for {set part 0} {$part < $parts} {incr part} {
      dict set groups [list {*}$key $part] [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set group [lindex $key 2]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      [lindex $member 0] connect $net
    }
    place_near $buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    lappend inputs [$buffer findITerm A]
    incr index
  }
  puts "scan_stitch: $index buffers [$master getName] in $prefix"
  return $inputs
}

set leaf_inputs [buffer_level $enable_loads [expr {round(10.8 * $dbu)}] \
  [$db findMaster BUFx4f_ASAP7_75t_L] scan_enable_leaf 32]
set branch_inputs [buffer_level $leaf_inputs [expr {round(54.0 * $dbu)}] \
  [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_branch 32]
set root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
foreach iterm $branch_inputs {
  $iterm connect $root_net
}
place_near $root {*}[port_location scan_en]

join_port_chains
fence_bus_column
global_connect
detailed_placement
check_placement -verbose

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
