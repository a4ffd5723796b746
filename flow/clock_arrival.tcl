# Latency of each rising-edge register of a clock at one scene, midway
# between its early and late arrival, as port budgets count it. Macros and
# clock gates are no sinks of the tree and are left out.
proc pin_arrival {pin clock scene} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "pin_arrival: no arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  expr {($early + $late) / 2.0}
}

proc register_arrivals {clock scene} {
  set found [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    dict set found [get_full_name $pin] [pin_arrival $pin $clock $scene]
  }
  return $found
}

proc arrival_summary {arrivals} {
  set times [dict values $arrivals]
  if {[llength $times] == 0} {
    error "arrival_summary: no registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# registers on port paths, the scan ports included as sign-off counts them,
# or the bus, ring and profile port rows alone
proc port_registers {{scan 1}} {
  set inputs {bus_in_* ring_in_* prof_ready}
  set outputs {bus_out_* ring_out_* prof_valid prof_last prof_data*}
  if {$scan} {
    lappend inputs scan_in*
    lappend outputs scan_out*
  }
  set objects [concat \
    [get_fanout -flat -endpoints_only -from [get_ports $inputs]] \
    [get_fanin -flat -startpoints_only -to [get_ports $outputs]]]
  set names {}
  foreach pin $objects {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [$pin instance]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend names "[get_full_name $cell]/CLK"
    }
  }
  lsort -unique $names
}

proc report_clock_arrivals {scenes} {
  foreach scene $scenes {
    foreach clock {clk ring_clk} {
      set arrivals [register_arrivals $clock $scene]
      lassign [arrival_summary $arrivals] mean low high
      set port_low 0.0
      set port_high 0.0
      set ports 0
      set worst_port none
      foreach pin [port_registers] {
        if {[dict exists $arrivals $pin]} {
          set gap [expr {[dict get $arrivals $pin] - $mean}]
          if {abs($gap) > max(abs($port_low), abs($port_high))} {
            set worst_port $pin
          }
          set port_low [expr {min($port_low, $gap)}]
          set port_high [expr {max($port_high, $gap)}]
          incr ports
        }
      }
      set row_low 0.0
      set row_high 0.0
      foreach pin [port_registers 0] {
        if {[dict exists $arrivals $pin]} {
          set gap [expr {[dict get $arrivals $pin] - $mean}]
          set row_low [expr {min($row_low, $gap)}]
          set row_high [expr {max($row_high, $gap)}]
        }
      }
      puts [format "clock %s scene %s: bus, ring and profile port rows from %+.1f to %+.1f ps of the mean" \
        $clock $scene $row_low $row_high]
      set macro_gaps {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
          set pin [get_pins "[$inst getName]/clk"]
          if {$clock in [lmap object [get_property $pin clocks] {get_name $object}]} {
            lappend macro_gaps [expr {[pin_arrival $pin $clock $scene] - $mean}]
          }
        }
      }
      if {[llength $macro_gaps]} {
        puts [format "clock %s scene %s: %d SRAM clock pins from %+.1f to %+.1f ps of the mean" $clock $scene \
          [llength $macro_gaps] [tcl::mathfunc::min {*}$macro_gaps] [tcl::mathfunc::max {*}$macro_gaps]]
      }
      puts [format "clock %s scene %s: %d registers, insertion mean %.1f min %.1f max %.1f ps, skew %.1f ps, %d port registers from %+.1f to %+.1f ps of the mean, worst %s" \
        $clock $scene [dict size $arrivals] $mean $low $high [expr {$high - $low}] $ports $port_low $port_high $worst_port]
    }
  }
}

# Port registers are held near the mean arrival by sizing the leaf buffers
# that drive them: a smaller buffer is later, a larger one earlier. Each
# leaf takes the size that brings its port registers closest to the mean at
# both corners. A leaf that is early even at its smallest size gets a delay
# buffer ahead of it, which is kept only if it brings them closer.
# With topology 0 the leaves and delay buffers are only sized. On a routed
# database a new or moved connection is timed on the old net's extracted
# wires until it is routed, which put one lifted leaf's new delay buffer
# 8 ps off the mean after each ECO round of run 024.
proc balance_port_leaves {clock scenes sizes tolerance {topology 1}} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {[balance_pass $clock $scenes $sizes $tolerance $topology] == 0} {
      break
    }
  }
  size_port_branches $clock $scenes $sizes
}

# gaps of the bus, ring and profile port rows of a clock from the means: the
# worst, where it lies, and the sum of squares beyond 5 ps that the branch
# sizing lowers
proc port_row_gap {clock means} {
  set worst 0.0
  set worst_pin {}
  set excess 0.0
  foreach name [port_registers 0] {
    set pin [get_pins $name]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
      continue
    }
    foreach {scene mean} $means {
      set gap [expr {abs([pin_arrival $pin $clock $scene] - $mean)}]
      set excess [expr {$excess + max(0.0, $gap - 5.0) ** 2}]
      if {$gap > $worst} {
        set worst $gap
        set worst_pin $name
      }
    }
  }
  list $worst $worst_pin $excess
}

# mean arrival of every tenth register, which follows a branch's resizing
# closely enough at a tenth of the time
proc clock_means {clock scenes} {
  set pins {}
  set index 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[incr index] % 10 == 0} {
      set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
      if {![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend pins $pin
      }
    }
  }
  set means {}
  foreach scene $scenes {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [pin_arrival $pin $clock $scene]}]
    }
    lappend means $scene [expr {$sum / [llength $pins]}]
  }
  return $means
}

# A branch whose driver is weak for its load is slow mostly at SS, where the
# slew counts most, so its port rows are late at SS and early at FF and no
# leaf size mends both. The buffers above the worst port row's leaf are sized
# instead, each kept only where it brings the worst row closer to the mean.
set port_row_limit 7.0

# clock pins of the registers below a tree buffer
proc subtree_registers {buffer} {
  set pins {}
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# whether every register below a buffer stays within the clock's earliest and
# latest arrival at each scene, so that a branch sized for the port rows
# widens no skew
proc within_spread {buffer clock bounds} {
  foreach name [subtree_registers $buffer] {
    set pin [get_pins $name]
    foreach {scene low high} $bounds {
      set at [pin_arrival $pin $clock $scene]
      if {$at < $low - 0.5 || $at > $high + 0.5} {
        return 0
      }
    }
  }
  return 1
}

# Leaves beside the worst port row's leaf that drive no port register. A
# smaller one unloads the parent, which brings the port row earlier, at the
# cost of a later edge at its own registers, which within_spread bounds.
# On run 024 two such leaves under the north rows' parent were worth 1.2 ps
# each at SS.
proc idle_siblings {register} {
  set leaf [[[$register findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    return {}
  }
  set leaf [$leaf getInst]
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set found {}
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    set sibling [$iterm getInst]
    if {![$iterm isInputSignal] || $sibling eq $leaf || ![string match BUF* [[$sibling getMaster] getName]]} {
      continue
    }
    set idle 1
    foreach pin [subtree_registers $sibling] {
      if {[dict exists $ports [string map {\\ {}} $pin]]} {
        set idle 0
        break
      }
    }
    if {$idle} {
      lappend found $sibling
    }
  }
  return $found
}

# worst clock slew at the pins that a buffer drives
proc output_slew {buffer} {
  set slew 0.0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $slew
}

proc size_port_branches {clock scenes sizes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bounds {}
  foreach scene $scenes {
    lassign [arrival_summary [register_arrivals $clock $scene]] mean low high
    lappend bounds $scene $low $high
  }
  set means [clock_means $clock $scenes]
  lassign [port_row_gap $clock $means] worst worst_pin excess
  puts [format "size_port_branches: %s port rows start %.1f ps from the mean at %s" $clock $worst $worst_pin]
  set tried {}
  for {set round 1} {$round <= 8 && $worst > $::port_row_limit} {incr round} {
    set inst [$block findInst [string range $worst_pin 0 end-4]]
    set net [[$inst findITerm CLK] getNet]
    set ancestors {}
    for {set level 0} {$level < 4} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      if {$level > 0 && ![string match *_delay [$buffer getName]]} {
        lappend ancestors $buffer
      }
      set net [[$buffer findITerm A] getNet]
    }
    set improved 0
    foreach buffer [concat $ancestors [idle_siblings $inst]] {
      if {[lsearch -exact $tried [$buffer getName]] >= 0} {
        continue
      }
      lappend tried [$buffer getName]
      set original [[$buffer getMaster] getName]
      set best $original
      set best_excess $excess
      foreach size $sizes {
        if {$size eq $original} {
          continue
        }
        $buffer swapMaster [$db findMaster $size]
        set trial_means [clock_means $clock $scenes]
        lassign [port_row_gap $clock $trial_means] gap gap_pin trial_excess
        if {$trial_excess < 0.95 * $best_excess && $gap < $worst + 1.0 && [within_spread $buffer $clock $bounds]
            && [output_slew $buffer] <= $::leaf_slew_limit} {
          set best $size
          set best_excess $trial_excess
        }
      }
      $buffer swapMaster [$db findMaster $best]
      if {$best ne $original} {
        set means [clock_means $clock $scenes]
        lassign [port_row_gap $clock $means] worst worst_pin excess
        puts [format "size_port_branches: %s from %s to %s, port rows within %.1f ps" \
          [$buffer getName] $original $best $worst]
        set improved 1
        break
      }
    }
    if {!$improved} {
      break
    }
  }
  puts [format "size_port_branches: %s port rows end %.1f ps from the mean at %s" $clock $worst $worst_pin]
}

# The SRAMs are clocked ahead of their registers (sram_clock_lead), and the
# specification's skew counts their clock pins with the registers'. Each SRAM
# clock gate whose pin leads the latest register by more than the budget, at
# any of the scenes, takes the largest size of the list that keeps it within
# it, or else the size that leads least, of those that keep the edge at the
# pin within the SRAM gate slew limit. The budget counts midway between early and late
# arrival, as pin_arrival does.
proc limit_sram_lead {clock scenes sizes budget} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latest {}
  foreach scene $scenes {
    lassign [arrival_summary [register_arrivals $clock $scene]] mean low high
    lappend latest $scene $high
  }
  set changed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    if {$clock ni [lmap object [get_property $pin clocks] {get_name $object}]} {
      continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "limit_sram_lead: [$inst getName] has no clock gate of its own"
    }
    set leaf [$driver getInst]
    set original [[$leaf getMaster] getName]
    set lead [sram_lead $pin $clock $latest]
    if {$lead <= $budget} {
      continue
    }
    set best $original
    set best_lead $lead
    foreach size $sizes {
      $leaf swapMaster [$db findMaster $size]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set trial [sram_lead $pin $clock $latest]
      if {$slew > $::sram_gate_slew_limit} {
        continue
      }
      if {$trial <= $budget || ($best_lead > $budget && $trial < $best_lead)} {
        set best $size
        set best_lead $trial
      }
    }
    $leaf swapMaster [$db findMaster $best]
    if {$best_lead > $budget} {
      set best_lead [delay_sram_gate $inst $leaf $pin $clock $latest $sizes $budget]
    }
    puts [format "limit_sram_lead: %s from %s to %s, lead %.1f to %.1f ps against %.1f" [$leaf getName] \
      $original [[$leaf getMaster] getName] $lead [sram_lead $pin $clock $latest] $budget]
    incr changed
  }
  puts "limit_sram_lead: $clock: $changed SRAM clock gates resized"
  return $changed
}

# An SRAM whose gate leads by more than the budget at every size (four banks
# at 43 to 48 ps on run 023, which put the own check's skew at 60.4 ps) gets
# a delay buffer ahead of its gate's clock pin. Each delay size is tried with
# each gate size, and the pair whose lead comes closest to the budget from
# below is kept, so that the SRAM keeps as much of its lead as the budget
# allows; with none within it, the pair that leads least. A gate that
# already has its delay buffer, from the tree stage, tries its sizes again.
proc delay_sram_gate {inst gate pin clock latest sizes budget} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_pin [$gate findITerm CLK]
  set delayed [$clock_pin getNet]
  set driver [$delayed getFirstOutput]
  set name "[string map {\\ {} \[ _ \] _ . _} [$inst getName]]_clock_delay"
  if {$driver ne "NULL" && [[$driver getInst] getName] eq $name} {
    set delay [$driver getInst]
    set added 0
  } else {
    set delay [odb::dbInst_create $block [$db findMaster [lindex $::leaf_delay_cells 0]] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $net
    [$delay findITerm Y] connect $net
    lassign [$gate getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set added 1
  }
  set original_delay [[$delay getMaster] getName]
  set original_gate [[$gate getMaster] getName]
  set best {}
  foreach delay_size $::leaf_delay_cells {
    $delay swapMaster [$db findMaster $delay_size]
    foreach size $sizes {
      $gate swapMaster [$db findMaster $size]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $::sram_gate_slew_limit} {
        continue
      }
      set trial [sram_lead $pin $clock $latest]
      if {$best eq {}} {
        set take 1
      } else {
        set best_lead [lindex $best 2]
        if {$trial <= $budget} {
          set take [expr {$best_lead > $budget || $trial > $best_lead}]
        } else {
          set take [expr {$best_lead > $budget && $trial < $best_lead}]
        }
      }
      if {$take} {
        set best [list $delay_size $size $trial]
      }
    }
  }
  if {$best eq {}} {
    set best [list $original_delay $original_gate 1e9]
  }
  lassign $best delay_size size trial
  $delay swapMaster [$db findMaster $delay_size]
  $gate swapMaster [$db findMaster $size]
  puts [format "delay_sram_gate: %s behind %s (%s), lead %.1f ps" [$gate getName] $name $delay_size \
    [sram_lead $pin $clock $latest]]
  return [sram_lead $pin $clock $latest]
}

# how far an SRAM clock pin leads the latest register, worst over the scenes
proc sram_lead {pin clock latest} {
  set lead -1e9
  foreach {scene high} $latest {
    set lead [expr {max($lead, $high - [pin_arrival $pin $clock $scene])}]
  }
  return $lead
}

# worst and mean signed gap of the port registers on a leaf, and the worst
# clock slew at its registers
proc leaf_gap {leaf pins clock means} {
  set worst 0.0
  set sum 0.0
  set count 0
  foreach {scene mean} $means {
    foreach pin $pins {
      set gap [expr {[pin_arrival [get_pins $pin] $clock $scene] - $mean}]
      set worst [expr {max($worst, abs($gap))}]
      set sum [expr {$sum + $gap}]
      incr count
    }
  }
  set slew 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  list $worst [expr {$sum / $count}] $slew
}

# Sizes the leaf to its best size and returns the worst and mean gap there.
proc size_leaf {leaf pins clock means sizes tolerance} {
  set db [ord::get_db]
  set original [[$leaf getMaster] getName]
  set best $original
  set best_gap {}
  set best_mean 0.0
  foreach size [concat [list $original] $sizes] {
    if {$size ne [[$leaf getMaster] getName]} {
      $leaf swapMaster [$db findMaster $size]
    }
    lassign [leaf_gap $leaf $pins $clock $means] gap mean slew
    if {$slew > $::leaf_slew_limit && $size ne $original} {
      continue
    }
    if {$best_gap eq "" || $gap < $best_gap - 0.5} {
      set best $size
      set best_gap $gap
      set best_mean $mean
    }
    if {$size eq $original && $gap <= $tolerance} {
      break
    }
  }
  if {[[$leaf getMaster] getName] ne $best} {
    $leaf swapMaster [$db findMaster $best]
  }
  list $best_gap $best_mean [expr {$best ne $original}]
}

# A delay buffer chosen with the tree's estimated wires can lie a few ps off
# once the tree is routed, so a leaf that has one and is still outside the
# tolerance tries every delay and leaf size again, the larger leaf sizes as
# faster delays among them, and then the leaf without its delay buffer.
proc resize_delay {delay leaf pins clock means sizes tolerance gap topology} {
  set db [ord::get_db]
  set original_delay [[$delay getMaster] getName]
  set original_leaf [[$leaf getMaster] getName]
  set best_gap $gap
  set best_delay $original_delay
  set best_leaf $original_leaf
  foreach delay_size [lsort -unique [concat $::leaf_delay_cells $sizes]] {
    $delay swapMaster [$db findMaster $delay_size]
    lassign [size_leaf $leaf $pins $clock $means $sizes $tolerance] trial_gap
    if {$trial_gap < $best_gap - 0.5} {
      set best_gap $trial_gap
      set best_delay $delay_size
      set best_leaf [[$leaf getMaster] getName]
    }
  }
  $delay swapMaster [$db findMaster $best_delay]
  $leaf swapMaster [$db findMaster $best_leaf]
  if {!$topology} {
    return [expr {$best_delay ne $original_delay || $best_leaf ne $original_leaf}]
  }

  # without the delay buffer, if that comes closer
  set input [$leaf findITerm A]
  set delayed [$input getNet]
  set feed [[$delay findITerm A] getNet]
  $input disconnect
  $input connect $feed
  lassign [size_leaf $leaf $pins $clock $means $sizes $tolerance] bypass_gap
  if {$bypass_gap < $best_gap - 0.5} {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    return 1
  }
  $input disconnect
  $input connect $delayed
  $leaf swapMaster [$db findMaster $best_leaf]
  return [expr {$best_delay ne $original_delay || $best_leaf ne $original_leaf}]
}

# The tree builder can leave the leaf of a few bus registers well outside the
# column, 30 um from them on run 022, where no size brings them to the mean.
# Every leaf that drives port registers alone is moved among them before the
# balancing, and the column's fence then puts it at the nearer edge.
proc gather_port_leaves {clock} {
  set block [ord::get_db_block]
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports [string range $name 0 end-4] 1
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] == 0 || [lsearch -exact -not [lmap sink $sinks {dict exists $ports [string map {\\ {}} [$sink getName]]}] 1] >= 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    lassign [$inst getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > 10 * [$block getDbUnitsPerMicron]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "gather_port_leaves: $clock: $moved leaves moved to their port registers"
}

# A leaf whose port registers are late at every size is fed from one or two
# levels higher up its branch, whichever comes closest to the mean.
proc lift_port_leaf {leaf pins clock means sizes tolerance gap} {
  set input [$leaf findITerm A]
  set original [$input getNet]
  set original_size [[$leaf getMaster] getName]
  set best_gap $gap
  set best_feed $original
  set best_size $original_size
  set feed $original
  for {set level 1} {$level <= 2} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $feed
    lassign [size_leaf $leaf $pins $clock $means $sizes $tolerance] trial_gap
    if {$trial_gap < $best_gap - 0.5} {
      set best_gap $trial_gap
      set best_feed $feed
      set best_size [[$leaf getMaster] getName]
    }
  }
  $input disconnect
  $input connect $best_feed
  $leaf swapMaster [[ord::get_db] findMaster $best_size]
  if {$best_feed ne $original} {
    remove_idle_buffers $original $best_feed
    puts [format "lift_port_leaf: %s fed from %s, %.1f to %.1f ps from the mean" [$leaf getName] \
      [$best_feed getName] $gap $best_gap]
    return 1
  }
  return 0
}

# A buffer that a lifted leaf bypassed and that now drives nothing is taken
# out with its net, and so on up to the lifted leaf's new feed. Run 023 left
# 15 such buffers, which loaded their branches for nothing.
proc remove_idle_buffers {net feed} {
  while {$net ne $feed} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return
    }
    set up [[$buffer findITerm A] getNet]
    puts "remove_idle_buffers: [$buffer getName] drives nothing and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $up
  }
}

# The tree builder may cluster port registers with other registers on a leaf
# that stands outside the bus column, far from them, so that they are late at
# every size of the leaf. Such port registers move to a leaf of their own,
# fed from the same net and placed among them, which legalization then puts
# at the column's nearer edge.
proc split_port_leaf {leaf pins clock means sizes tolerance} {
  set block [ord::get_db_block]
  set feed [[$leaf findITerm A] getNet]
  set name [$leaf getName]_ports
  set twin [odb::dbInst_create $block [$leaf getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 end-4]]
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $twin_net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $twin setPlacementStatus PLACED
  lassign [size_leaf $twin $pins $clock $means $sizes $tolerance] gap
  puts [format "split_port_leaf: %d port registers of %s moved to %s, %.1f ps from the mean" \
    [llength $pins] [$leaf getName] $name $gap]
  return 1
}

proc balance_pass {clock scenes sizes tolerance topology} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set means {}
  foreach scene $scenes {
    lassign [arrival_summary [register_arrivals $clock $scene]] mean
    lappend means $scene $mean
  }
  set leaves [dict create]
  foreach name [port_registers] {
    set inst [$block findInst [string range $name 0 end-4]]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    if {[get_name [lindex [get_property [get_pins $name] clocks] 0]] ne $clock} {
      continue
    }
    dict lappend leaves [$leaf getName] $name
  }

  set changed 0
  dict for {leaf_name pins} $leaves {
    set leaf [$block findInst $leaf_name]
    lassign [size_leaf $leaf $pins $clock $means $sizes $tolerance] gap mean resized
    incr changed $resized
    set input [$leaf findITerm A]
    set feed [$input getNet]
    set feed_driver [[$feed getFirstOutput] getInst]
    if {$gap > $tolerance && [string match *_delay [$feed_driver getName]]} {
      incr changed [resize_delay $feed_driver $leaf $pins $clock $means $sizes $tolerance $gap $topology]
      continue
    }
    if {!$topology} {
      continue
    }
    if {$gap > $::port_row_limit && $mean > 0 && [llength [[[$leaf findITerm Y] getNet] getITerms]] > [llength $pins] + 1} {
      incr changed [split_port_leaf $leaf $pins $clock $means $sizes $tolerance]
      continue
    }
    if {$gap > $tolerance && $mean > 0} {
      incr changed [lift_port_leaf $leaf $pins $clock $means $sizes $tolerance $gap]
      continue
    }
    if {$gap <= $tolerance || $mean >= 0} {
      continue
    }
    set delay [odb::dbInst_create $block [$db findMaster [lindex $::leaf_delay_cells 0]] ${leaf_name}_delay]
    set delayed [odb::dbNet_create $block ${leaf_name}_delayed]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    lassign [$leaf getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED

    # A small delay buffer slows down more at SS than the tree does, so each
    # delay size is tried with the leaf sized to it, and the closest pair kept.
    set delayed_gap {}
    foreach delay_size $::leaf_delay_cells {
      $delay swapMaster [$db findMaster $delay_size]
      lassign [size_leaf $leaf $pins $clock $means $sizes $tolerance] trial_gap
      if {$delayed_gap eq "" || $trial_gap < $delayed_gap - 0.5} {
        set delayed_gap $trial_gap
        set best_delay $delay_size
        set best_leaf [[$leaf getMaster] getName]
      }
    }
    $delay swapMaster [$db findMaster $best_delay]
    $leaf swapMaster [$db findMaster $best_leaf]
    if {$delayed_gap < $gap - 0.5} {
      incr changed
      continue
    }
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    size_leaf $leaf $pins $clock $means $sizes $tolerance
  }
  puts "balance_port_leaves: $clock, [dict size $leaves] leaves drive port registers, $changed changed"
  return $changed
}

# Port budgets at each corner's own mean
# The SDC counts port budgets from a reference register near the mean clock
# arrival, chosen on the arrivals as they are timed when the SDC is read.
# Read before the extracted parasitics, that register lay 7.8 ps late at FF
# on run 016's routed layout, and the flow read +6.3 ps of hold on an input
# that sign-off read at -3.3 ps; so each stage reads the SDC again once its
# parasitics are in. Sign-off also reads it with one corner loaded, and so
# takes a register near that corner's mean, where the flow, with both
# corners loaded, takes one register for both. The flow therefore moves
# every port budget by that register's offset from each corner's mean, and
# by port_reference_guard more, in the direction that makes it stricter:
# input hold and output setup by a late reference, input setup and output
# hold by an early one. Sign-off's own reading is unchanged.
proc reference_offsets {clock scenes} {
  lassign [at_mean_arrival $clock] flag name option pin
  if {$option ne "-reference_pin"} {
    error "reference_offsets: no reference register for $clock"
  }
  set late 0.0
  set early 0.0
  foreach scene $scenes {
    lassign [arrival_summary [register_arrivals $clock $scene]] mean
    set offset [expr {[pin_arrival $pin $clock $scene] - $mean}]
    puts [format "reference_offsets: %s scene %s: reference %s %+.1f ps from the mean" \
      $clock $scene [get_full_name $pin] $offset]
    set late [expr {max($late, $offset)}]
    set early [expr {max($early, -$offset)}]
  }
  list [expr {$late + $::port_reference_guard}] [expr {$early + $::port_reference_guard}]
}

proc read_sdc_at_each_mean {sdc scenes} {
  read_sdc $sdc
  set ::port_offsets [dict create]
  foreach clock {clk ring_clk} {
    dict set ::port_offsets $clock [reference_offsets $clock $scenes]
  }
  rename ::set_input_delay ::port_budget_input_delay
  rename ::set_output_delay ::port_budget_output_delay
  proc ::set_input_delay {args} {
    moved_port_delay ::port_budget_input_delay input $args
  }
  proc ::set_output_delay {args} {
    moved_port_delay ::port_budget_output_delay output $args
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::port_budget_input_delay ::set_input_delay
  rename ::port_budget_output_delay ::set_output_delay
  if {$failed} {
    error "read_sdc_at_each_mean: $message"
  }
}

# One port delay command with its value moved by its clock's offsets. A
# command that sets both the -min and -max value is split in two.
proc moved_port_delay {command direction arguments} {
  set clock {}
  set value {}
  set kinds {}
  set rest {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        lappend rest -clock $clock
      }
      -reference_pin {
        lappend rest -reference_pin [lindex $arguments [incr index]]
      }
      -min - -max {
        lappend kinds $word
      }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          lappend rest $word
        }
      }
    }
  }
  if {$value eq "" || ![dict exists $::port_offsets $clock]} {
    error "moved_port_delay: cannot read set_${direction}_delay $arguments"
  }
  if {![llength $kinds]} {
    set kinds {-min -max}
  }
  lassign [dict get $::port_offsets $clock] late early
  foreach kind $kinds {
    switch -- $direction/$kind {
      input/-min { set moved [expr {$value - $late}] }
      input/-max { set moved [expr {$value + $early}] }
      output/-max { set moved [expr {$value + $late}] }
      output/-min { set moved [expr {$value - $early}] }
    }
    $command {*}[lrange $rest 0 end-1] $kind $moved [lindex $rest end]
  }
}

# gates of register groups, as the RTL's group gate wrapper names them, and
# their copies
proc is_group_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && [string match {*u_cg_*.u_icg*} [$inst getName]]}
}

# clock pins of the registers below a group gate
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# worst gap, over the scenes, of the mean arrival of some registers from the
# clock's means
proc group_gap {pins clock means} {
  set gap 0.0
  foreach {scene mean} $means {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [pin_arrival $pin $clock $scene]}]
    }
    set offset [expr {$sum / [llength $pins] - $mean}]
    if {abs($offset) > abs($gap)} {
      set gap $offset
    }
  }
  return $gap
}

# Each group gate takes the size that brings the mean arrival of its
# registers closest to the clock's mean, of those that keep the clock edge
# at the pins it drives within the leaf slew limit; where none does, the
# size with the least slew. A gate whose registers still lie more than
# group_gate_lead ahead of the mean is fed through a delay cell
# (delay_group_gate). Up to eight registers a group are timed, which
# follows a gate's size closely enough.
proc group_sample {gate} {
  set pins [gate_registers $gate]
  if {[llength $pins] == 0} {
    error "balance_group_gates: [$gate getName] drives no register"
  }
  set step [expr {max(1, [llength $pins] / 8)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  list [llength $pins] $sample
}

# sizes of a group gate that meet the leaf slew limit, each with its gap,
# or else the one size with the least slew
proc legal_gate_sizes {gate sample clock means sizes} {
  set db [ord::get_db]
  set legal {}
  set least {}
  foreach size $sizes {
    $gate swapMaster [$db findMaster $size]
    set slew [gate_slew $gate]
    if {$least eq {} || $slew < [lindex $least 1]} {
      set least [list $size $slew]
    }
    if {$slew <= $::leaf_slew_limit} {
      lappend legal $size [group_gap $sample $clock $means]
    }
  }
  if {[llength $legal] == 0} {
    $gate swapMaster [$db findMaster [lindex $least 0]]
    set legal [list [lindex $least 0] [group_gap $sample $clock $means]]
  }
  return $legal
}

# The net one level up the register tree from a sink's feed: the input net of
# the tree buffer that drives it, or "" where the feed comes from no tree
# buffer below the root.
proc higher_feed {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || ![string match clkbuf_* [$buffer getName]]} {
    return ""
  }
  return [[$buffer findITerm A] getNet]
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc balance_group_gates {clock scenes sizes} {
  set db [ord::get_db]
  set means [clock_means $clock $scenes]
  set changed 0
  set delayed 0
  set worst 0.0
  # gathered first, since a delay cell that is taken out would otherwise
  # still stand in the list
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_group_gate $inst]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    lassign [group_sample $gate] count sample
    set original [[$gate getMaster] getName]
    set gap [group_gap $sample $clock $means]
    set best {}
    set best_gap {}
    foreach {size trial} [legal_gate_sizes $gate $sample $clock $means $sizes] {
      if {$best eq {} || abs($trial) < abs($best_gap) - 0.5} {
        set best $size
        set best_gap $trial
      }
    }
    $gate swapMaster [$db findMaster $best]
    set note ""
    # A gate whose registers lie late at every size is fed a level higher,
    # if some size or delay cell then comes closer.
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set higher [higher_feed $clock_pin]
    if {$best_gap > 2 * $::group_gate_lead && $higher ne ""} {
      move_sink $clock_pin $higher
      set lifted {}
      foreach {size trial} [legal_gate_sizes $gate $sample $clock $means $sizes] {
        if {$lifted eq {} || abs($trial) < abs([lindex $lifted 1]) - 0.5} {
          set lifted [list $size $trial]
        }
      }
      $gate swapMaster [$db findMaster [lindex $lifted 0]]
      set lifted_note " fed from [$higher getName]"
      if {[lindex $lifted 1] < -$::group_gate_lead} {
        lassign [delay_group_gate $gate $sample $clock $means $sizes [lindex $lifted 1]] size trial note
        set lifted [list $size $trial]
        append lifted_note $note
      }
      if {abs([lindex $lifted 1]) < abs($best_gap) - 1.0} {
        lassign $lifted best best_gap
        set note $lifted_note
        incr delayed
      } else {
        set own [$clock_pin getNet]
        set driver [$own getFirstOutput]
        if {$driver ne "NULL" && [string match *_clock_delay [[$driver getInst] getName]]} {
          set delay [$driver getInst]
          move_sink $clock_pin $feed
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $own
        } else {
          move_sink $clock_pin $feed
        }
        $gate swapMaster [$db findMaster $best]
      }
    }
    set behind [[$clock_pin getNet] getFirstOutput]
    set behind [expr {$behind ne "NULL" && [string match *_clock_delay [[$behind getInst] getName]]}]
    if {($best_gap < -$::group_gate_lead || ($behind && abs($best_gap) > $::group_gate_lead)) && $note eq ""} {
      lassign [delay_group_gate $gate $sample $clock $means $sizes $best_gap] best best_gap note
      if {$note ne ""} {
        incr delayed
      }
    }
    if {$best ne $original} {
      incr changed
    }
    set worst [expr {abs($best_gap) > abs($worst) ? $best_gap : $worst}]
    puts [format "balance_group_gates: %s %s to %s%s, %d registers %+.1f to %+.1f ps from the mean, slew %.1f ps" \
      [$gate getName] $original $best $note $count $gap $best_gap [gate_slew $gate]]
  }
  puts [format "balance_group_gates: %s: %d group gates resized, %d fed anew, worst gap %+.1f ps" \
    $clock $changed $delayed $worst]
  return $changed
}

# A group gate fed through a delay cell from its leaf. Each delay cell is
# tried with the three weakest gate sizes that meet the slew limit; the cell
# stays only if it brings the registers closer to the mean. A gate that is
# balanced again keeps its delay cell and tries every size once more.
proc delay_group_gate {gate sample clock means sizes gap} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_pin [$gate findITerm CLK]
  set delayed [$clock_pin getNet]
  set driver [$delayed getFirstOutput]
  set name "[string map {\\ {} \[ _ \] _ . _} [$gate getName]]_clock_delay"
  set original_gate [[$gate getMaster] getName]
  if {$driver ne "NULL" && [[$driver getInst] getName] eq $name} {
    set delay [$driver getInst]
    set added 0
  } else {
    set delay [odb::dbInst_create $block [$db findMaster [lindex $::leaf_delay_cells 0]] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $net
    [$delay findITerm Y] connect $net
    lassign [$gate getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set added 1
  }
  set original_delay [[$delay getMaster] getName]
  set best {}
  foreach delay_size $::leaf_delay_cells {
    $delay swapMaster [$db findMaster $delay_size]
    foreach {size trial} [lrange [legal_gate_sizes $gate $sample $clock $means $sizes] 0 5] {
      if {$best eq {} || abs($trial) < abs([lindex $best 2]) - 0.5} {
        set best [list $delay_size $size $trial]
      }
    }
  }
  lassign $best delay_size size trial
  if {!$added} {
    # a gate balanced again also tries its feed without the delay cell
    set feed [[$delay findITerm A] getNet]
    move_sink $clock_pin $feed
    foreach {bypass_size bypass_trial} [legal_gate_sizes $gate $sample $clock $means $sizes] {
      if {abs($bypass_trial) < abs($trial) - 1.0} {
        set trial $bypass_trial
        set size $bypass_size
        set delay_size {}
      }
    }
    if {$delay_size eq {}} {
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      $gate swapMaster [$db findMaster $size]
      return [list $size $trial " without its delay cell"]
    }
    move_sink $clock_pin $delayed
  }
  if {$added && abs($trial) >= abs($gap) - 1.0} {
    # no delay cell comes closer: the gate keeps its feed
    set feed [[$delay findITerm A] getNet]
    set own [[$delay findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $own
    $gate swapMaster [$db findMaster $original_gate]
    return [list $original_gate $gap ""]
  }
  $delay swapMaster [$db findMaster $delay_size]
  $gate swapMaster [$db findMaster $size]
  return [list $size $trial " behind $delay_size"]
}

# Tree buffers left driving nothing, once the gates and leaves below them
# are fed elsewhere, are removed, up the tree while their feeds empty too.
proc remove_dangling_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  puts "remove_dangling_clock_buffers: $removed tree buffers that drove nothing removed"
  return $removed
}

# Clock buffers of the register tree whose edge at the pins they drive is
# slower than the limit are sized up, to the first size of the list that
# meets it, or else the largest. Group gates sized after the tree load their
# leaves: on run 027 leaves that fed gates reached 105 ps at SS, and the
# registers below one such leaf lay 31 ps after the mean.
proc repair_tree_slew {clock sizes limit} {
  set db [ord::get_db]
  set repaired 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set input [get_pins -quiet "[$inst getName]/A"]
    if {$input eq "" || $clock ni [lmap object [get_property $input clocks] {get_name $object}]} {
      continue
    }
    set slew [output_slew $inst]
    if {$slew <= $limit || $index == [llength $sizes] - 1} {
      continue
    }
    set chosen $master
    foreach size [lrange $sizes [expr {$index + 1}] end] {
      $inst swapMaster [$db findMaster $size]
      set chosen $size
      if {[output_slew $inst] <= $limit} {
        break
      }
    }
    incr repaired
    puts [format "repair_tree_slew: %s %s to %s, slew %.1f to %.1f ps" [$inst getName] $master $chosen \
      $slew [output_slew $inst]]
  }
  puts "repair_tree_slew: $clock: $repaired tree buffers sized up against $limit ps"
  return $repaired
}

# Leaves of the register tree that drive no port register and whose
# registers lie further than the limit (ps) from the mean, at either scene,
# take the size that brings them closest, within the slew limit: a larger
# one where they are late, and a smaller one where they are early. A leaf
# still late is fed a level higher. On run 027 the registers of three leaves
# below an overloaded feed lay up to 31 ps after the mean at SS; on trial K
# the middle bus row lay 20 ps before it, below branches that the port rows'
# sizing had made stronger.
proc balance_late_leaves {clock scenes sizes limit} {
  set db [ord::get_db]
  set means [clock_means $clock $scenes]
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set input [get_pins -quiet "[$inst getName]/A"]
    if {$input eq "" || $clock ni [lmap object [get_property $input clocks] {get_name $object}]} {
      continue
    }
    set pins {}
    set port 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[string match SDF* $load_master] || [string match DFF* $load_master]} {
        set name "[$load getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $ports [string map {\\ {}} $name]]} {
          set port 1
        }
        lappend pins [get_pins $name]
      }
    }
    if {$port || [llength $pins] == 0} {
      continue
    }
    set gap [group_gap $pins $clock $means]
    if {abs($gap) <= $limit} {
      continue
    }
    set best $master
    set best_gap $gap
    if {$gap > 0} {
      set trials [lrange $sizes [expr {$index + 1}] end]
    } else {
      set trials [lreverse [lrange $sizes 0 [expr {$index - 1}]]]
    }
    foreach size $trials {
      $inst swapMaster [$db findMaster $size]
      if {[output_slew $inst] > $::leaf_slew_limit} {
        continue
      }
      set trial [group_gap $pins $clock $means]
      if {abs($trial) < abs($best_gap) - 0.5} {
        set best $size
        set best_gap $trial
      }
    }
    $inst swapMaster [$db findMaster $best]
    # still late: fed a level higher, at the size that comes closest
    set note ""
    set input_pin [$inst findITerm A]
    set feed [$input_pin getNet]
    set higher [higher_feed $input_pin]
    if {$best_gap > $limit && $higher ne ""} {
      move_sink $input_pin $higher
      set lifted {}
      foreach size $sizes {
        $inst swapMaster [$db findMaster $size]
        if {[output_slew $inst] > $::leaf_slew_limit} {
          continue
        }
        set trial [group_gap $pins $clock $means]
        if {$lifted eq {} || abs($trial) < abs([lindex $lifted 1]) - 0.5} {
          set lifted [list $size $trial]
        }
      }
      if {$lifted ne {} && abs([lindex $lifted 1]) < abs($best_gap) - 1.0} {
        lassign $lifted best best_gap
        set note " fed from [$higher getName]"
      } else {
        move_sink $input_pin $feed
      }
      $inst swapMaster [$db findMaster $best]
    }
    if {$best ne $master || $note ne ""} {
      incr resized
    }
    puts [format "balance_late_leaves: %s %s to %s%s, %d registers %+.1f to %+.1f ps from the mean" [$inst getName] \
      $master $best $note [llength $pins] $gap $best_gap]
  }
  puts "balance_late_leaves: $clock: $resized leaves resized or fed higher"
  return $resized
}

# worst clock slew at the pins that a group gate drives
proc gate_slew {gate} {
  set slew 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $slew
}

# worst lead of an SRAM clock pin over the scenes, where a negative lead is
# a pin later than the latest register
proc sram_least_lead {pin clock latest} {
  set lead 1e9
  foreach {scene high} $latest {
    set lead [expr {min($lead, $high - [pin_arrival $pin $clock $scene])}]
  }
  return $lead
}

# With the register groups gated, the SRAM banks keep few free registers
# around them, so an SRAM gate's nearest leaf may stand far off and the pin
# lag the latest register (bank 14 by 2.5 ps, and the own check's skew at
# 65.5 ps, on trial E). Such a gate is fed one level higher up the tree and
# takes the size whose lead lies closest to the budget from below; the move
# is kept only if it brings the pin ahead of the latest register.
proc raise_late_srams {clock scenes sizes budget floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latest {}
  foreach scene $scenes {
    lassign [arrival_summary [register_arrivals $clock $scene]] mean low high
    lappend latest $scene $high
  }
  set raised 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    if {$clock ni [lmap object [get_property $pin clocks] {get_name $object}]} {
      continue
    }
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set lead [sram_least_lead $pin $clock $latest]
    if {$lead >= $floor} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set higher [[[$driver getInst] findITerm A] getNet]
    set original [[$gate getMaster] getName]
    $clock_pin disconnect
    $clock_pin connect $higher
    set best {}
    foreach size $sizes {
      $gate swapMaster [$db findMaster $size]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $::sram_gate_slew_limit} {
        continue
      }
      set least [sram_least_lead $pin $clock $latest]
      set most [sram_lead $pin $clock $latest]
      if {$most <= $budget && ($best eq {} || $least > [lindex $best 1])} {
        set best [list $size $least]
      }
    }
    if {$best eq {} || [lindex $best 1] <= $lead} {
      $gate swapMaster [$db findMaster $original]
      $clock_pin disconnect
      $clock_pin connect $feed
      puts [format "raise_late_srams: %s kept at %s, lead %.1f ps" [$inst getName] [$feed getName] $lead]
      continue
    }
    $gate swapMaster [$db findMaster [lindex $best 0]]
    remove_idle_buffers $feed $higher
    incr raised
    puts [format "raise_late_srams: %s fed from %s (%s), lead %.1f to %.1f ps" [$inst getName] [$higher getName] \
      [lindex $best 0] $lead [lindex $best 1]]
  }
  puts "raise_late_srams: $clock: $raised SRAM clock gates fed higher"
}
