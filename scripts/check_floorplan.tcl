source flow/settings.tcl
set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc skipped {name detail} {
  puts "SKIP $name: $detail"
}

# A database with wires is held to the routed checks too.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The chains are stitched after placement, so a database with a chain is
# one of the later stages.
set stitched 0
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port ne "NULL" && [llength [[$port getNet] getITerms]] > 0} {
    set stitched 1
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect - $target_aspect) <= 0.02 * $target_aspect}] \
  [format "die %.3f x %.3f um, %.3f wide for 1 high (target %.2f within 2%%)" $die_width $die_height $aspect $target_aspect]

set steps [expr {$die_height / $height_step}]
set m8_pitch [expr {$die_height / $m8_straps_per_height}]
set m8_tracks [expr {$m8_pitch / 0.080}]
verdict grid_repeat [expr {abs($steps - round($steps)) < 1e-6 && abs($m8_tracks - round($m8_tracks)) < 1e-6}] \
  [format "height %.3f um is %.3f steps of %.2f um, M8 pitch %.3f um is %.3f tracks" $die_height $steps $height_step $m8_pitch $m8_tracks]

# utilization: cells, taps and macros over the core
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization <= $utilization_budget}] \
  [format "%.2f%% of %.1f um2 (budget %.0f%%)" [expr {100 * $utilization}] $core_area [expr {100 * $utilization_budget}]]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# macros
set bad_orient {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_orientation [expr {$macro_count == 18 && [llength $bad_orient] == 0}] \
  "$macro_count macros, not R0 or MY: [expr {[llength $bad_orient] ? [join $bad_orient {, }] : {none}}]"

# bus column keep-out
set centre_x [expr {$die_width / 2.0}]
set column_left [expr {round(($centre_x - $bus_column_width / 2.0) * $dbu)}]
set column_right [expr {round(($centre_x + $bus_column_width / 2.0) * $dbu)}]
set bands {}
foreach row {north middle south} {
  set region [$block findRegion bus_$row]
  if {$region eq "NULL"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  if {abs([$box xMin] - $column_left) <= 1 && abs([$box xMax] - $column_right) <= 1} {
    lappend bands $row
  }
}
verdict bus_column_region [expr {[llength $bands] == 3}] \
  [format "bands %s of %.1f um at the die centre" [join $bands {, }] $bus_column_width]

set intruders {}
set bus_outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMax] > $column_left && [$box xMin] < $column_right}]
  set bus [expr {[$inst getGroup] ne "NULL" && [string match bus_* [[$inst getGroup] getName]]}]
  if {$inside && !$bus} {
    lappend intruders [$inst getName]
  }
  if {$bus} {
    set band [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
    if {[$box xMin] < [$band xMin] || [$box xMax] > [$band xMax] || [$box yMin] < [$band yMin] || [$box yMax] > [$band yMax]} {
      lappend bus_outside [$inst getName]
    }
  }
}
verdict bus_column_keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] other cells in the column[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"
verdict bus_column_pipeline [expr {[llength $bus_outside] == 0}] \
  "[llength $bus_outside] bus pipeline cells outside the column"

# pins
proc pin_shape {port} {
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc pin_side {port} {
  global die
  lassign [pin_shape $port] layer x0 y0 x1 y1
  if {$y1 == [$die yMax]} { return north }
  if {$y0 == [$die yMin]} { return south }
  if {$x1 == [$die xMax]} { return east }
  if {$x0 == [$die xMin]} { return west }
  return inside
}

set wrong_side {}
set unmatched {}
set pairs 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$port getBPins]] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set side [pin_side $port]
  switch -regexp -- $name {
    {^(bus|ring)_in_} { set want north }
    {^(bus|ring)_out_} { set want south }
    {^prof_} { set want east }
    default { set want west }
  }
  if {$side ne $want} {
    lappend wrong_side "$name $side"
  }
  if {[regexp {^(bus|ring)_in_(.*)$} $name -> kind bit]} {
    set partner [$block findBTerm ${kind}_out_$bit]
    incr pairs
    if {$partner eq "NULL" || [llength [$partner getBPins]] == 0} {
      lappend unmatched "$name has no placed partner"
      continue
    }
    lassign [pin_shape $port] layer_in x0_in - x1_in -
    lassign [pin_shape $partner] layer_out x0_out - x1_out -
    if {$layer_in ne $layer_out || $x0_in != $x0_out || $x1_in != $x1_out} {
      lappend unmatched "$name $layer_in [microns $x0_in] against $layer_out [microns $x0_out]"
    }
  }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] ports off their side[expr {[llength $wrong_side] ? ": [join [lrange $wrong_side 0 4] {, }]" : ""}]"
verdict pin_offsets [expr {$pairs == 290 && [llength $unmatched] == 0}] \
  "$pairs north and south pairs, [llength $unmatched] unlike[expr {[llength $unmatched] ? ": [join [lrange $unmatched 0 4] {, }]" : ""}]"

# routing layers
# Signals, ports included, stay on M1 to M7; M8 and M9 carry the grid alone.
set top_signal [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set high_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$port getName]
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # paths, junctions and shorts (opcodes 0 to 2) name the layer they run on,
  # and opcode 12 ends the wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 2 && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
verdict routing_layers [expr {$top_level <= 7 && [llength $high_pins] == 0 && $high_wires == 0}] \
  "signal layers $signal_layers, [llength $high_pins] signal pins and $high_wires signal nets above $top_signal"

# M8 and M9 carry the grid alone
set grid_layers {}
set foreign_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        lappend grid_layers [$layer getName]
      } else {
        lappend foreign_straps [$net getName]
      }
    }
  }
}
verdict grid_layers [expr {[llength [lsort -unique $grid_layers]] == 2 && [llength $foreign_straps] == 0}] \
  "layers above $top_signal hold supply straps on [join [lsort -unique $grid_layers] {, }] and [llength [lsort -unique $foreign_straps]] other special nets"

# routing
if {$routed} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  verdict routed_nets [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] signal nets with two pins or more have no wire[expr {[llength $unrouted] ? ", such as [lindex $unrouted 0]" : ""}]"

  # The router's checker writes its markers beside the final database.
  set markers_file [file join [file dirname [file dirname $database]] reports final_drc.rpt]
  if {[file exists $markers_file]} {
    set file [open $markers_file]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    verdict router_markers [expr {$markers == 0}] "$markers markers in $markers_file"
  } else {
    verdict router_markers 0 "no marker report $markers_file"
  }
} else {
  skipped routed_nets "the database has no wires yet"
  skipped router_markers "the database has no wires yet"
}

# scan flops
set scan 0
set plain 0
set loose 0
set scan_enable [[$block findBTerm scan_en] getNet]

# the scan enable may pass a tree of buffers and inverter pairs on its way
proc from_scan_enable {net} {
  global scan_enable
  set inversions 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq $scan_enable} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_nets $net]} {
      dict set enable_nets $net [from_scan_enable $net]
    }
    if {![dict get $enable_nets $net]} {
      incr loose
    }
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    incr plain
  }
}
verdict scan_flops [expr {$scan > 0 && $plain == 0 && $loose == 0}] \
  "$scan scan flops, $plain plain flops or latches, $loose scan enables not on scan_en"

# scan chains
# Each chain is walked from its scan_in port through the SI and QN pins of
# its flops, and buffers on the way, to its scan_out port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the AND that holds scan_out low in functional operation, when its other
# input comes from scan_en
proc enable_gate {inst iterm} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  from_scan_enable [[$inst findITerm $other] getNet]
}

# The next stage of a chain is the SI pin or the scan_out port reached from
# a net through buffers, inverters and delay cells, which hold repair may
# have put in, and through the output gate. Setup repair may rebuffer a
# flop's output with a clock inverter (CKINVDC), which counts as an inverter.
proc next_stage {net end depth} {
  if {$net eq $end} {
    return [list port $net]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {([regexp {^(BUF|INV|HB|CKINV)} $master] || [enable_gate $inst $iterm]) && $depth < 32} {
      set reached [next_stage [[$inst findITerm Y] getNet] $end [expr {$depth + 1}]]
      if {$reached ne ""} {
        lappend found $reached
      }
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

proc walk_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    lassign [next_stage $net $end 0] kind object
    if {$kind eq "port"} {
      return [list ok $flops]
    }
    if {$kind ne "flop" || [dict exists $seen $object]} {
      return [list broken $flops]
    }
    dict set seen $object 1
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

if {$stitched} {
  set faults {}
  set lengths {}
  set on_chains 0
  foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lassign [walk_chain $chain] state flops
    if {$state ne "ok"} {
      lappend faults "chain $chain broken after [llength $flops] flops"
      continue
    }
    set want [expr {$chain == 0 ? "ring_clk" : "clk"}]
    set wrong 0
    foreach inst $flops {
      if {[clock_port [$inst findITerm CLK]] ne $want} {
        incr wrong
      }
    }
    if {$wrong} {
      lappend faults "chain $chain has $wrong flops off $want"
    }
    if {[llength $flops] && [regexp {(^|\.)u_(sync|rst)_[^.]*\.stage1} [[lindex $flops end] getName]]} {
      lappend faults "chain $chain ends on [[lindex $flops end] getName]"
    }
    incr on_chains [llength $flops]
    if {$chain > 0} {
      lappend lengths [llength $flops]
    }
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  if {$spread > 1} {
    lappend faults "clk chains from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
  if {$on_chains != $scan} {
    lappend faults "$on_chains of $scan scan flops on chains"
  }
  verdict scan_chains [expr {[llength $faults] == 0}] \
    "16 chains, $on_chains flops[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"
} elseif {$routed} {
  verdict scan_chains 0 "the routed database has no stitched chain"
} else {
  skipped scan_chains "the chains are stitched after placement"
}

puts "check_floorplan: [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}] on $database"
if {$failures} {
  exit 1
}
