source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop becomes the scan flop of its drive and threshold, under its own
# name. Its scan input takes its own output until the chains are stitched
# after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  $inst rename "$name.plain"

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  incr swapped
}

# no plain flop may be left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "scan_swap: $plain flops have no scan twin"
}

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
