source flow/settings.tcl
set part $::env(SEAM_PART)
set work $::env(SEAM_DIR)
set seam_skew $::env(SEAM_SKEW)
file mkdir $work

proc stop {message} {
  puts "seam_check: $::part ERROR $message"
  exit 1
}

set failures 0
proc verdict {name ok detail} {
  puts "seam_check: $::part [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {input} {
  puts "seam_check: $::part [expr {$::failures ? "FAIL" : "PASS"}] on $input"
  if {$::failures} {
    exit 1
  }
  exit
}

# pins of the seam: the upper instance's south pin and the lower's north pin
proc seam_pairs {names} {
  set pairs {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(bus|ring)_out_(.*)$} $name -> interface rest]} {
      lappend pairs $name ${interface}_in_$rest
    }
  }
  return $pairs
}

# geometry of the abstract
# The upper instance stands one die height above the lower, both in R0.
if {$part eq "geometry"} {
  foreach path [list $::env(VIEWS_LEF)] {
    if {![file exists $path]} {
      stop "no file $path"
    }
  }
  read_lef $tech_lef
  read_lef $::env(VIEWS_LEF)
  set master [[ord::get_db] findMaster norfork_rpt]
  if {$master eq "NULL"} {
    stop "no macro norfork_rpt in $::env(VIEWS_LEF)"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set height [$master getHeight]
  proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
  }

  set boxes [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend boxes [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # signal pins across the seam
  set pairs [seam_pairs [dict keys $boxes]]
  set wrong {}
  set north_pins 0
  foreach {south north} $pairs {
    if {![dict exists $boxes $north]} {
      lappend wrong "$north missing"
      continue
    }
    set south_boxes [dict get $boxes $south]
    set north_boxes [dict get $boxes $north]
    if {[llength $south_boxes] != 1 || [llength $north_boxes] != 1} {
      lappend wrong "$south or $north has more than one shape"
      continue
    }
    lassign [lindex $south_boxes 0] south_layer south_x0 south_y0 south_x1 south_y1
    lassign [lindex $north_boxes 0] north_layer north_x0 north_y0 north_x1 north_y1
    if {$south_y0 != 0 || $north_y1 != $height} {
      lappend wrong "$south or $north off its edge"
    } elseif {$south_layer ne $north_layer || $south_x0 != $north_x0 || $south_x1 != $north_x1} {
      lappend wrong "$south $south_layer [microns $south_x0] to [microns $south_x1] on $north $north_layer [microns $north_x0] to [microns $north_x1]"
    }
  }
  foreach name [dict keys $boxes] {
    if {[regexp {^(bus|ring)_in_} $name]} {
      incr north_pins
    }
  }
  set south_pins [expr {[llength $pairs] / 2}]
  if {$north_pins != $south_pins} {
    lappend wrong "$north_pins north pins for $south_pins south pins"
  }
  verdict signal_pins [expr {$south_pins > 0 && [llength $wrong] == 0}] \
    "$south_pins south pins of the upper instance on the north pins of the lower (same x, layer and width)[expr {[llength $wrong] ? ", [llength $wrong] wrong, such as [lindex $wrong 0]" : ""}]"

  # M9 supply straps: those that leave the lower instance's north edge meet
  # those that leave the upper's south edge, net by net
  foreach net {VDD VSS} {
    set north_spans {}
    set south_spans {}
    set full 0
    foreach box [expr {[dict exists $boxes $net] ? [dict get $boxes $net] : {}}] {
      lassign $box layer x0 y0 x1 y1
      if {$layer ne "M9"} {
        continue
      }
      if {$y1 == $height} {
        lappend north_spans [list $x0 $x1]
      }
      if {$y0 == 0} {
        lappend south_spans [list $x0 $x1]
      }
      if {$y0 == 0 && $y1 == $height} {
        incr full
      }
    }
    set north_spans [lsort -unique $north_spans]
    set south_spans [lsort -unique $south_spans]
    verdict "m9_$net" [expr {$full > 0 && $north_spans eq $south_spans}] \
      "$full full-height straps, [llength $north_spans] strap spans at the north edge and [llength $south_spans] at the south edge[expr {$north_spans eq $south_spans ? ", equal" : ", unequal"}]"
  }

  # M8 straps, which the abstract gives as obstructions: the bands must keep
  # their pitch across the seam
  set bands {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M8"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set merged {}
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band y0 y1
    if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
    } else {
      lappend merged [list $y0 $y1]
    }
  }
  set ok [expr {[llength $merged] >= 2}]
  set detail "[llength $merged] M8 bands"
  if {$ok} {
    set pitch [expr {[lindex $merged 1 0] - [lindex $merged 0 0]}]
    set starts [concat [lmap band $merged {lindex $band 0}] [list [expr {[lindex $merged 0 0] + $height}]]]
    set widths [lsort -unique [lmap band $merged {expr {[lindex $band 1] - [lindex $band 0]}}]]
    for {set index 1} {$index < [llength $starts]} {incr index} {
      if {[lindex $starts $index] - [lindex $starts [expr {$index - 1}]] != $pitch} {
        set ok 0
        append detail ", pitch broken above [microns [lindex $starts [expr {$index - 1}]]] um"
        break
      }
    }
    if {[llength $widths] != 1} {
      set ok 0
      append detail ", bands of [llength $widths] widths"
    }
    set gap [expr {[lindex $merged 0 0] + $height - [lindex $merged end 0]}]
    append detail ", pitch [microns $pitch] um, [microns $gap] um from the lower's last band to the upper's first"
  }
  verdict m8_bands $ok $detail
  finish $::env(VIEWS_LEF)
}

# timing across the seam at one corner
set corner [string toupper $part]
if {![file exists $::env(VIEWS_LIB)]} {
  stop "no file $::env(VIEWS_LIB)"
}
read_liberty $::env(VIEWS_LIB)
set library [get_name [get_property [lindex [get_lib_cells */norfork_rpt] 0] library]]
set names [lmap pin [get_lib_pins $library/norfork_rpt/*] {get_name $pin}]
set pairs [seam_pairs $names]
if {[llength $pairs] == 0} {
  stop "no seam pins in $::env(VIEWS_LIB)"
}

# two instances, the upper's south ports wired to the lower's north ports
set widths [dict create]
foreach {south north} $pairs {
  if {[regexp {^(.*)\[(\d+)\]$} $south -> base bit]} {
    if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
      dict set widths $base [expr {$bit + 1}]
    }
  } else {
    dict set widths $south 0
  }
}
set netlist $work/seam_$part.v
set file [open $netlist w]
puts $file "module norfork_rpt_seam (clk, ring_clk);"
puts $file "  input clk;"
puts $file "  input ring_clk;"
set upper {}
set lower {}
dict for {base width} $widths {
  set wire seam_[regsub {_out_} $base _]
  puts $file "  wire [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$wire;"
  lappend upper ".${base}($wire)"
  lappend lower ".[regsub {_out_} $base _in_]($wire)"
}
foreach {instance connections} [list u_upper $upper u_lower $lower] {
  puts $file "  norfork_rpt $instance (.clk(clk), .ring_clk(ring_clk), [join $connections {, }]);"
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design norfork_rpt_seam
read_sdc constraints/norfork_rpt_seam.sdc

# setup and hold slack of every seam bit, by clock
# Each bit must be launched by the upper instance's port of the same name
# and clock as the lower instance captures it with.
set worst [dict create]
set counts [dict create]
set unchecked {}
foreach {south north} $pairs {
  set clock [expr {[string match bus_* $south] ? "clk" : "ring_clk"}]
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -to [get_pins u_lower/$north] -path_delay $side] 0]
    if {$path eq ""} {
      lappend unchecked "$check $north without a path"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    if {$start ne "u_upper/$south" || $launch ne $clock || $capture ne $clock} {
      lappend unchecked "$check $north from $start, $launch to $capture"
      continue
    }
    set key [list $clock $check]
    set slack [get_property $path slack]
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $north]
    }
  }
}
verdict checked [expr {[llength $unchecked] == 0}] \
  "[expr {[llength $pairs] / 2}] seam bits timed for setup and hold[expr {[llength $unchecked] ? ", [llength $unchecked] not, such as [lrange $unchecked 0 2]" : ""}]"
foreach clock {clk ring_clk} {
  foreach check {setup hold} {
    set key [list $clock $check]
    if {![dict exists $worst $key]} {
      verdict "$clock $check" 0 "no seam path"
      continue
    }
    lassign [dict get $worst $key] slack bit
    set detail [format "%d bits, worst slack %+.1f ps at %s, with %g ps of skew" [dict get $counts $key] $slack $bit $seam_skew]
    if {$check eq "hold"} {
      append detail [format ", so the seam holds up to %.1f ps of skew" [expr {$seam_skew + $slack}]]
    }
    verdict "$clock $check" [expr {$slack >= 0}] $detail
  }
}
finish $::env(VIEWS_LIB)
