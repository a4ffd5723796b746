# New cells join no group. A buffer or delay cell whose other pins all meet
# one row of the bus pipeline (or bus ports) joins that row's group, as does
# a clock leaf that drives one row's registers alone, and any other cell left
# in the column goes to its nearer side before legalization.
proc bus_group {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match bus_* [$group getName]]} {
    return $group
  }
  return NULL
}

proc fence_bus_column {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[string match bus_* [$region getName]]} {
      set box [lindex [$region getBoundaries] 0]
      set column_left [$box xMin]
      set column_right [$box xMax]
    }
  }

  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getGroup] ne "NULL"} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }

      # A clock leaf that drives registers of one row alone joins that row,
      # because the SRAMs flank the column's north and south bands and leave
      # no room beside them for it.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        set load_groups {}
        set other 0
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] eq $inst} {
            continue
          }
          set group [bus_group [$iterm getInst]]
          if {$group eq "NULL"} {
            set other 1
          } else {
            lappend load_groups $group
          }
        }
        set load_groups [lsort -unique $load_groups]
        if {!$other && [llength $load_groups] == 1} {
          [lindex $load_groups 0] addInst $inst
          incr joined
          set changed 1
          continue
        }
      }

      set groups {}
      set foreign 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach port [$net getBTerms] {
          if {![string match bus_* [$port getName]]} {
            set foreign 1
          }
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set group [bus_group $other_inst]
          if {$group eq "NULL"} {
            set foreign 1
          } else {
            lappend groups $group
          }
        }
      }
      set groups [lsort -unique $groups]
      if {$foreign || [llength $groups] == 0} {
        continue
      }
      [lindex $groups 0] addInst $inst
      incr joined
      set changed 1
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[bus_group $inst] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $column_left || [$box xMin] >= $column_right} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[$box xMin] + [$box xMax] < $column_left + $column_right} {
      set x [expr {$column_left - [$box dx]}]
    } else {
      set x $column_right
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "fence_bus_column: $joined cells joined the bus rows, $moved other cells moved out"
}

# The buffers and inverters between a bus port and its flop row are strung
# in a chain that the placer can leave outside the column, where they join
# no group. Each chain is walked from its port to the row and joins it.
proc chain_cell {inst} {
  expr {$inst ne "NULL" && [$inst getGroup] eq "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      return $net
    }
  }
  return NULL
}

proc join_port_chains {} {
  set block [ord::get_db_block]
  set joined 0
  foreach port [$block getBTerms] {
    if {![string match bus_* [$port getName]]} {
      continue
    }
    set net [$port getNet]
    set chain {}
    set group NULL
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      if {[$port getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        set next [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        set loads [list $next]
      } else {
        set loads [lmap iterm [$net getITerms] {$iterm getInst}]
        set next [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
      }
      set groups [lsort -unique [lmap inst $loads {bus_group $inst}]]
      if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        set group [lindex $groups 0]
        set anchor [lindex $loads 0]
        break
      }
      if {![chain_cell $next]} {
        break
      }
      lappend chain $next
      set net [expr {[$port getIoType] eq "OUTPUT" ? [signal_input $next] : [[lindex [lmap iterm [$next getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]}]
    }
    if {$group eq "NULL"} {
      continue
    }
    lassign [$anchor getLocation] x y
    foreach inst $chain {
      $group addInst $inst
      $inst setLocation $x $y
      incr joined
    }
  }
  puts "join_port_chains: $joined cells joined the bus rows of their ports"
}
