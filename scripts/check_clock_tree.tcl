source flow/settings.tcl
set database $::env(CLOCK_TREE_DB)
set parasitics $::env(CLOCK_TREE_SPEF)
set corner $::env(CLOCK_TREE_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set row_limit $::env(CLOCK_PORT_ROW_LIMIT)
set scene [string tolower $corner]

# One corner is loaded a session, because with several loaded the timer can
# mix their latencies.
read_db $database
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_func
if {![file exists $parasitics]} {
  error "check_clock_tree: no parasitics at $parasitics"
}
read_spef $parasitics

# A clock net without parasitics would be timed as a bare pin, so it stops
# the check. Tie cells and unused SRAM outputs have none either.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin] == 0} {
    error "check_clock_tree: unannotated driver $driver not found"
  }
  if {[llength [get_property $pin clocks]]} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0} {
      puts "clock_tree: note: clock net at $driver drives no pin and has no parasitics"
      continue
    }
    error "check_clock_tree: clock net at $driver has no parasitics in $parasitics"
  }
}

# spread with the constraints' derates, for reference only
foreach clock {clk ring_clk} {
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  puts [format "clock_tree: %s %s with the derates: early min %.1f, late max %.1f, spread %.1f ps, not judged" \
    $scene $clock $earliest $latest [expr {$latest - $earliest}]]
}

# The constraints' derates stand for on-chip variation between launch and
# capture, which the timing checks apply. They are taken off so that the
# figures are the delays of the tree itself.
unset_timing_derate

# arrival of the rising edge at every register and SRAM clock pin
set block [ord::get_db_block]
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap object [get_property $pin clocks] {get_name $object}]
  if {[llength $clocks] != 1} {
    error "check_clock_tree: $name has clocks {$clocks}"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "check_clock_tree: $name has no arrival ($early, $late)"
  }
  set instance [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$instance eq "NULL"} {
    error "check_clock_tree: no instance for $name"
  }
  dict set arrivals [lindex $clocks 0] $name [list $early $late [[$instance getMaster] isBlock]]
}

# registers at the ports, by interface
proc port_flops {inputs outputs} {
  set names {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -flat -endpoints_only -from [get_ports $inputs]] {
      lappend names [get_full_name $pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -flat -startpoints_only -to [get_ports $outputs]] {
      if {![get_property $pin is_port]} {
        lappend names [get_full_name $pin]
      }
    }
  }
  lsort -unique [lmap name $names {string range $name 0 [expr {[string last / $name] - 1}]}]
}
set groups [dict create \
  "bus north" [port_flops {bus_in_*} {}] \
  "bus south" [port_flops {} {bus_out_*}] \
  "ring in" [port_flops {ring_in_*} {}] \
  "ring out" [port_flops {} {ring_out_*}] \
  prof [port_flops {prof_ready} {prof_valid prof_last prof_data*}]]

# figures by clock
set failures 0
set found [dict create]
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    error "check_clock_tree: no register clock pin on $clock"
  }
  set pins [dict get $arrivals $clock]
  set earliest 1e9
  set latest -1e9
  set sum 0.0
  set srams 0
  dict for {name figures} $pins {
    lassign $figures early late sram
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr srams $sram
  }
  set count [dict size $pins]
  set mean [expr {$sum / $count}]
  set skew [expr {$latest - $earliest}]
  set verdict PASS
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "clock_tree: %s %s: %d pins (%d SRAM), insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps, %s against %g and %g ps" \
    $scene $clock $count $srams $earliest $mean $latest $skew $verdict $insertion_limit $skew_limit]

  # port registers around the mean, midway between early and late
  dict for {group instances} $groups {
    set offsets {}
    foreach instance $instances {
      foreach suffix {CLK clk} {
        if {[dict exists $pins $instance/$suffix]} {
          lassign [dict get $pins $instance/$suffix] early late
          lappend offsets [expr {($early + $late) / 2.0 - $mean}]
        }
      }
    }
    if {[llength $offsets]} {
      dict incr found $group [llength $offsets]
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      set row_verdict PASS
      if {max(abs($low), abs($high)) > $row_limit} {
        set row_verdict FAIL
        incr failures
      }
      puts [format "clock_tree: %s %s %s: %d registers from %+.1f to %+.1f ps of the mean, %s against %g ps" $scene $clock $group \
        [llength $offsets] $low $high $row_verdict $row_limit]
    }
  }
}

dict for {group instances} $groups {
  if {![dict exists $found $group]} {
    error "check_clock_tree: no $group register on either clock"
  }
}

puts "clock_tree: $scene [expr {$failures ? "FAIL" : "PASS"}] on $database"
if {$failures} {
  exit 1
}
