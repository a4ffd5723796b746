source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_func
source $platform_dir/setRC.tcl
# The clock tree is estimated on M5, which has well under the platform's
# clock wire resistance.
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# A port buffer goes where its pin is, inside the core.
proc place_at_port {inst} {
  set core [[ord::get_db_block] getCoreArea]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach port [$net getBTerms] {
      set pin [lindex [$port getBPins] 0]
      if {$pin eq ""} {
        continue
      }
      set box [$pin getBBox]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      return
    }
  }
}

# New buffers join no group. Those that serve only the bus pipeline and its
# ports join the band of the row that drives them (or, for an input, of the
# row that they drive), and any other cell in the column is moved to its
# nearer side before legalization.
proc bus_group {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match bus_* [$group getName]]} {
    return $group
  }
  return NULL
}

proc fence_bus_column {} {
  set block [ord::get_db_block]
  set column_left {}
  set column_right {}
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
      if {![string match *BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        continue
      }
      set served 1
      set source NULL
      set sink NULL
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach port [$net getBTerms] {
          if {![string match bus_* [$port getName]]} {
            set served 0
          }
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set group [bus_group $other_inst]
          if {$group eq "NULL"} {
            set served 0
          } elseif {[$iterm isInputSignal]} {
            set source $group
          } else {
            set sink $group
          }
        }
      }
      if {!$served || ($source eq "NULL" && $sink eq "NULL")} {
        continue
      }
      place_at_port $inst
      [expr {$source ne "NULL" ? $source : $sink}] addInst $inst
      incr joined
      set changed 1
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[bus_group $inst] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= $column_left || [$bbox xMin] >= $column_right} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[$bbox xMin] + [$bbox xMax] < $column_left + $column_right} {
      set x [expr {$column_left - [$bbox dx]}]
    } else {
      set x $column_right
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "fence_bus_column: $joined buffers joined the bus rows, $moved other cells moved out"
}

# global placement
global_placement -timing_driven -virtual_cts -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# electrical repair
buffer_ports -inputs -outputs
repair_design
fence_bus_column
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
fence_bus_column
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/place.odb
write_def $build/place.def
