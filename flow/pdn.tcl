source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/scan_swap.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([$die dy]) / $dbu}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# The M8 pitch divides the die height, and each M8 pair sits in the middle of
# its pitch, so the pattern runs on unbroken into an abutted instance.
set m8_pitch [expr {$die_height / $m8_straps_per_height}]
set m8_offset [expr {($m8_pitch - 2 * $m8_width - $m8_spacing) / 2.0 - $core_margin}]
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -extend_to_boundary

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAMs draw most of the block's current, so each gets its own M6 and M7
# straps up to the core's M8 and keeps that current out of the logic's grid.
define_pdn_grid -name sram -voltage_domains Core -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing \
  -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_stripe -grid sram -layer M6 -width $sram_m6_width -spacing $sram_m6_spacing \
  -pitch $sram_m6_pitch -offset $sram_m6_offset
add_pdn_stripe -grid sram -layer M7 -width $sram_m7_width -spacing $sram_m7_spacing \
  -pitch $sram_m7_pitch -offset $sram_m7_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
write_def $build/pdn.def
