source flow/settings.tcl
set step $::env(VIEWS_CHECK_STEP)
set corner [string toupper $::env(VIEWS_CORNER)]
set work $::env(VIEWS_CHECK_DIR)
set tolerance $::env(VIEWS_TOLERANCE)
set scene [string tolower $corner]
set figures_file $work/flat_$scene.tsv
set pins_file $work/pins_$scene.tsv
file mkdir $work

proc stop {message} {
  puts "views_check: $::scene ERROR $message"
  exit 1
}

set failures 0
proc verdict {name ok detail} {
  puts "views_check: $::scene [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

foreach lib [corner_libs $corner] {
  read_liberty $lib
}

# The port delays count from the bare clock edge at the clock port, because
# the constraints are read before the clocks are propagated and so take no
# reference pin. The macro and its view then see the same port delays, and
# their slacks differ by the error of the view's arcs alone.
proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc constraints/norfork_rpt_views.sdc
  set_propagated_clock [all_clocks]

  # The bound on the reset inputs ignores the clock latency, which no arc of
  # a view can carry. Both sides time the resets as clocked inputs instead,
  # which is how the view's setup arcs read.
  unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]
}

# The second condition drives the data inputs with the port buffer and puts
# 10 fF on every output, away from the points that the first one reads.
proc drive_ports {} {
  set data_inputs [lmap port [all_inputs] {
    if {[get_name $port] in {clk ring_clk}} {
      continue
    }
    set port
  }]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_load 10 [all_outputs]
}

proc keep {figures_name key value worst} {
  upvar $figures_name figures
  if {![dict exists $figures $key] || [tcl::mathfunc::$worst [dict get $figures $key] $value] == $value} {
    dict set figures $key $value
  }
}

# worst setup and hold slack from each input and the latest and earliest
# arrival at each output, by clock
proc port_figures {condition} {
  set figures [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      foreach {side kind} {max setup min hold} {
        foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_property $path endpoint_clock]
          if {$clock ne ""} {
            keep figures [list $condition $name $kind [get_name $clock]] [get_property $path slack] min
          }
        }
      }
    } else {
      foreach {side kind worst} {max late max min early min} {
        foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_property $path startpoint_clock]
          if {$clock ne ""} {
            keep figures [list $condition $name $kind [get_name $clock]] [get_property $path arrival] $worst
          }
        }
      }
    }
  }
  return $figures
}

# The load on each port's net before any constraint: the block's own wire
# and pins on the macro, the view's pin capacitance on the view.
proc port_loads {} {
  set loads [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net] != 1} {
      stop "port $name has no net"
    }
    with_output_to_variable text {report_net -digits 4 [get_full_name $net]}
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      stop "no capacitance of the net of $name"
    }
    dict set loads $name [expr {$high eq "" ? $low : $high}]
  }
  return $loads
}

proc port_class {name} {
  foreach {pattern class} {bus_in_* "bus in" bus_out_* "bus out" ring_in_* "ring in" ring_out_* "ring out" \
    prof_ready "profile in" prof_* "profile out" scan_in* "scan in" scan_out* "scan out" scan_en "scan in" \
    rst_n reset ring_rst_n reset clk clock ring_clk clock} {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

proc measure {} {
  set loads [port_loads]
  read_constraints
  set figures [port_figures bare]
  drive_ports
  return [list $loads [dict merge $figures [port_figures driven]]]
}

# routed macro
if {$step eq "flat"} {
  read_db $::env(VIEWS_DB)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  read_spef $::env(VIEWS_SPEF)

  lassign [measure] loads figures
  if {[dict size $figures] == 0} {
    stop "no port figures from the routed macro"
  }
  set file [open $figures_file w]
  dict for {key value} $figures {
    puts $file [join [concat figure $key [list $value]] \t]
  }
  dict for {name value} $loads {
    puts $file [join [list load $name $value] \t]
  }
  close $file

  # outline and pins of the database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set file [open $pins_file w]
  puts $file [join [list outline [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \t]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [join [list pin [$bterm getName] [[$box getTechLayer] getName] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [expr {double($value) / $dbu}]}]] \t]
      }
    }
  }
  close $file
  puts "views_check: $scene flat figures of [dict size $figures] port arcs in $figures_file"
  exit
}

if {$step ne "model"} {
  stop "unknown step $step"
}

# view of this corner and the abstract
foreach path [list $::env(VIEWS_LIB) $::env(VIEWS_LEF) $::env(VIEWS_NETLIST) $figures_file $pins_file] {
  if {![file exists $path]} {
    stop "no file $path"
  }
}
read_liberty $::env(VIEWS_LIB)
read_lef $tech_lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster norfork_rpt]
if {$master eq "NULL"} {
  stop "no macro norfork_rpt in $::env(VIEWS_LEF)"
}
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ports of the netlist, from its module header
set netlist_ports [dict create]
set declarations {}
set file [open $::env(VIEWS_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
    lappend declarations [string trim $line]
    if {$high eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $file
if {[dict size $netlist_ports] == 0} {
  stop "no port declarations in $::env(VIEWS_NETLIST)"
}

# pins and directions of the Liberty and the LEF against the netlist
set lib_cell [lindex [get_lib_cells -quiet */norfork_rpt] 0]
if {$lib_cell eq ""} {
  stop "no cell norfork_rpt in $::env(VIEWS_LIB)"
}
set library [get_name [get_property $lib_cell library]]
set lib_ports [dict create]
foreach pin [get_lib_pins $library/norfork_rpt/*] {
  dict set lib_ports [get_name $pin] [get_property $pin direction]
}
set lef_ports [dict create]
set lef_supplies [dict create]
set lef_boxes [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [$mterm getSigType]
  } else {
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_boxes [$mterm getName] [list [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [expr {double($value) / $lef_dbu}]}]]
    }
  }
}
foreach {view ports} [list Liberty $lib_ports LEF $lef_ports] {
  set wrong {}
  dict for {name direction} $netlist_ports {
    if {![dict exists $ports $name]} {
      lappend wrong "$name missing"
    } elseif {[dict get $ports $name] ne $direction} {
      lappend wrong "$name [dict get $ports $name] for $direction"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $netlist_ports $name]} {
      lappend wrong "$name not in the netlist"
    }
  }
  verdict "[string tolower $view]_pins" [expr {[llength $wrong] == 0}] \
    "[dict size $ports] pins against [dict size $netlist_ports] netlist ports[expr {[llength $wrong] ? ", [llength $wrong] wrong, such as [lrange $wrong 0 2]" : ""}]"
}
verdict lef_supplies [expr {[lsort -stride 2 $lef_supplies] eq {VDD POWER VSS GROUND}}] \
  "supply pins {$lef_supplies}"

# abstract against the database: outline, every pin shape, M9 supplies
set db_boxes [dict create]
set file [open $pins_file]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    outline { lassign [lrange $fields 1 2] db_width db_height }
    pin { dict lappend db_boxes [lindex $fields 1] [lrange $fields 2 end] }
    default { stop "unparsed line in $pins_file: $line" }
  }
}
close $file
if {![info exists db_width]} {
  stop "no outline in $pins_file"
}
lassign $::env(VIEWS_OUTLINE) frozen_width frozen_height
set lef_width [expr {double([$master getWidth]) / $lef_dbu}]
set lef_height [expr {double([$master getHeight]) / $lef_dbu}]
verdict outline [expr {abs($lef_width - $frozen_width) < 5e-4 && abs($lef_height - $frozen_height) < 5e-4 \
  && abs($db_width - $frozen_width) < 5e-4 && abs($db_height - $frozen_height) < 5e-4}] \
  [format "LEF %.3f x %.3f um, database %.3f x %.3f um, frozen %.3f x %.3f um" \
    $lef_width $lef_height $db_width $db_height $frozen_width $frozen_height]

set moved {}
foreach name [lsort -unique [concat [dict keys $db_boxes] [dict keys $lef_boxes]]] {
  set in_db [expr {[dict exists $db_boxes $name] ? [lsort [dict get $db_boxes $name]] : {}}]
  set in_lef [expr {[dict exists $lef_boxes $name] ? [lsort [dict get $lef_boxes $name]] : {}}]
  if {$in_db ne $in_lef} {
    lappend moved "$name LEF {[lrange $in_lef 0 1]} database {[lrange $in_db 0 1]}"
  }
}
verdict lef_shapes [expr {[llength $moved] == 0}] \
  "[dict size $lef_boxes] pins with [tcl::mathop::+ {*}[lmap boxes [dict values $lef_boxes] {llength $boxes}]] shapes against the routed database[expr {[llength $moved] ? ", [llength $moved] differ, such as [lindex $moved 0]" : ""}]"

set off_m9 {}
foreach name {VDD VSS} {
  foreach box [expr {[dict exists $lef_boxes $name] ? [dict get $lef_boxes $name] : {{none}}}] {
    if {[lindex $box 0] ne "M9"} {
      lappend off_m9 "$name [lindex $box 0]"
    }
  }
}
verdict supply_layers [expr {[llength $off_m9] == 0}] \
  "VDD and VSS pins on M9 only[expr {[llength $off_m9] ? ", not [lindex $off_m9 0]" : ""}]"

# obstructions: M1 to M7 closed over the core, M8 and M9 given
set core_margin_dbu [expr {round($core_margin * $lef_dbu)}]
set covered {}
set present {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend present $layer
  if {[$box xMin] <= $core_margin_dbu && [$box yMin] <= $core_margin_dbu \
      && [$box xMax] >= [$master getWidth] - $core_margin_dbu && [$box yMax] >= [$master getHeight] - $core_margin_dbu} {
    lappend covered $layer
  }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    lappend open_layers $layer
  }
}
foreach layer {M8 M9} {
  if {$layer ni $present} {
    lappend open_layers $layer
  }
}
verdict obstructions [expr {[llength $open_layers] == 0}] \
  "M1 to M7 closed over the core, M8 and M9 straps obstructed[expr {[llength $open_layers] ? ", not so on $open_layers" : ""}]"

set lib_area [get_property $lib_cell area]
set die_area [expr {$db_width * $db_height}]
verdict area [expr {abs($lib_area - $die_area) <= 0.01}] \
  [format "Liberty %.3f um2, die of the database %.3f um2" $lib_area $die_area]

# one instance of the view, with the macro's ports
set wrapper $work/view_top_$scene.v
set file [open $wrapper w]
set names [lsort -unique [lmap declaration $declarations {regsub {^.*\s([^\s;]+)\s*;$} $declaration {\1}}]]
puts $file "module norfork_rpt_view ([join $names {, }]);"
foreach declaration $declarations {
  puts $file "  $declaration"
}
puts $file "  norfork_rpt u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design norfork_rpt_view
lassign [measure] view_loads view_figures

set flat_figures [dict create]
set flat_loads [dict create]
set file [open $figures_file]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    figure { dict set flat_figures [lrange $fields 1 4] [lindex $fields 5] }
    load { dict set flat_loads [lindex $fields 1] [lindex $fields 2] }
    default { stop "unparsed line in $figures_file: $line" }
  }
}
close $file

# pin capacitance against the load of the port's net in the macro
set worst_load [dict create]
foreach name [dict keys $netlist_ports] {
  if {![dict exists $view_loads $name] || ![dict exists $flat_loads $name]} {
    stop "no load of $name on the view or the macro"
  }
  set flat [dict get $flat_loads $name]
  set difference [expr {[dict get $view_loads $name] - $flat}]
  set side [dict get $netlist_ports $name]
  set limit [expr {max(1e-3, 0.01 * $flat)}]
  dict update worst_load $side entry {
    if {![info exists entry]} {
      set entry [list 0 0.0 none 0]
    }
    lassign $entry count largest port wrong
    if {abs($difference) >= abs($largest)} {
      set largest $difference
      set port $name
    }
    set entry [list [incr count] $largest $port [expr {$wrong + (abs($difference) > $limit)}]]
  }
}
foreach side [lsort [dict keys $worst_load]] {
  lassign [dict get $worst_load $side] count largest port wrong
  verdict "${side}_capacitance" [expr {$wrong == 0}] \
    [format "%d ports, %d off by more than 1%%, worst %+.4f fF at %s" $count $wrong $largest $port]
}

# view against the macro, by condition, port class and figure
set missing {}
set worst [dict create]
foreach key [lsort -unique [concat [dict keys $flat_figures] [dict keys $view_figures]]] {
  lassign $key condition name kind clock
  if {![dict exists $flat_figures $key] || ![dict exists $view_figures $key]} {
    lappend missing "$condition $kind $name ($clock) [expr {[dict exists $flat_figures $key] ? "not in the view" : "not in the macro"}]"
    continue
  }
  set difference [expr {[dict get $view_figures $key] - [dict get $flat_figures $key]}]
  set group [list $condition [port_class $name] $kind $clock]
  dict update worst $group entry {
    if {![info exists entry]} {
      set entry [list 0 0.0 none]
    }
    lassign $entry count largest port
    if {abs($difference) >= abs($largest)} {
      set largest $difference
      set port $name
    }
    set entry [list [incr count] $largest $port]
  }
}
verdict arcs_present [expr {[llength $missing] == 0 && [dict size $view_figures] > 0}] \
  "[dict size $view_figures] view figures, [dict size $flat_figures] macro figures[expr {[llength $missing] ? ", [llength $missing] on one side only, such as [lrange $missing 0 2]" : ""}]"
foreach group [lsort [dict keys $worst]] {
  lassign $group condition class kind clock
  lassign [dict get $worst $group] count largest port
  verdict "$condition $class $kind" [expr {abs($largest) <= $tolerance}] \
    [format "%s, %d ports, worst difference %+.2f ps at %s (limit %g ps)" $clock $count $largest $port $tolerance]
}

# clock latency that the view gives the SoC's tree
report_clock_latency -include_internal_latency -digits 1

puts "views_check: $scene [expr {$failures ? "FAIL" : "PASS"}] on $::env(VIEWS_LIB) and $::env(VIEWS_LEF)"
if {$failures} {
  exit 1
}
