# kit
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_128x64.lef]

# LVT first, since the first library sets the time unit. The kit holds a
# later RVT FF library of simple gates beside the one that the platform
# reads, so each group takes its first version.
proc corner_libs {corner} {
  global lib_dir
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib
  return $libs
}
set slow_libs [corner_libs SS]

# cells kept out of synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

# constraints
set sdc_func constraints/norfork_rpt_func.sdc

# floorplan
set target_utilization 0.62
set target_aspect 1.4
set site asap7sc7p5t
set core_margin 1.08

# The die height is a multiple of this step, so that the M8 grid pitch
# (a ninth of the height) stays on the M8 track grid of 0.080 um.
set height_step 2.16
set m8_straps_per_height 9

# Cell area that sizes the core, frozen with the RTL at the value that the
# synthesized area of run 011 gave with the growth below (run 013). Empty
# takes the synthesized area with that growth instead.
set sizing_cell_area_um2 15466.9
set placed_growth 1.12

# Release 2.0 keeps the outline, so the stages it adds are paid from an area
# budget: cells, taps and macros over the core at most this share, placed and
# routed.
set utilization_budget 0.65

set bank_channel 10.0

# bus pipeline registers of each flop row, by their RTL names
set bus_rows {north u_bus.north_* middle u_bus.middle_* south u_bus.bus_out_*}
set bus_column_width 30.0
set bus_pin_layer M5
set bus_pin_pitch 0.096
set side_pin_layer M4
set side_pin_pitch 0.192
set macro_halo 1.08

# power grid
# Strap offsets count from the core's lower left corner, and each strap pair
# is VDD then VSS, one width plus spacing apart.
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.0
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 1.0
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 21.6
set m7_offset 4.0
set m8_width 1.6
set m8_spacing 1.6
set m9_width 1.6
set m9_spacing 1.6
set m9_pitch 21.6
set m9_offset 8.0
set sram_m5_width 0.12
set sram_m5_spacing 0.072
set sram_m5_pitch 2.16
set sram_m5_offset 0.5
set sram_m6_width 0.288
set sram_m6_spacing 0.096
set sram_m6_pitch 5.4
set sram_m6_offset 1.0
set sram_m7_width 0.544
set sram_m7_spacing 0.544
set sram_m7_pitch 5.4
set sram_m7_offset 1.0

# placement
set place_density 0.72
set signal_layers M2-M7
set clock_layers M4-M7
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# clock tree
# The skew limit leaves the tree half of the specification's 60 ps, and the
# rest for routing and the SRAM leaves.
set cts_max_skew 30
# Each copy of a register group's clock gate drives at most this many
# registers, about a leaf buffer's load, within this half-perimeter (um),
# since a gate's registers may lie apart. Its sizes leave out the one that
# the lane, solver and SRAM gates take, to which the bench's cell check of
# those gates binds.
set group_gate_fanout 32
set group_gate_span 30.0
set group_gate_sizes {ICGx1_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
  ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set cts_ndr root_only
set hold_margin 5
set sram_clock_lead 1
# The SRAM clock pins lead the latest register by at most this much (ps,
# midway between early and late). The own clock tree check reads skew from
# the earliest early to the latest late arrival, which on run 016 lay 14 ps
# wider than the midway figures, so the budget keeps 4 ps from the
# specification's 60.
set sram_skew_budget 42.0
# They lead it by at least this much (ps).
set sram_lead_floor 5.0
# Each SRAM's clock gate is placed at this size, and limit_sram_lead chooses
# from the list below. Sign-off holds clock pins to 60 ps of slew at the
# typical corner; the gates are held to that at SS (release 1.1, run 018).
set sram_gate_size ICGx5_ASAP7_75t_L
set sram_gate_sizes {ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
  ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set sram_gate_slew_limit 60.0

# Setup repair after the tree aims past zero by this much (ps), because
# repair on estimated wires otherwise trades the slack for area.
set setup_margin 15

# Leaf buffers that drive port registers are sized from this list until
# those registers lie within the tolerance (ps) of the mean arrival.
# A size that slows the clock edge at the registers past the slew limit
# (ps, at the slow corner) is not taken.
set leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set port_tolerance 2.0
# The port leaves also take the SLVT twins of those sizes. The port rows' branches
# are a level or two deeper than the gated trees that set most of the mean,
# and their cell delay grows more from FF to SS: on run 027's routed layout
# they lay +7.5 ps from the mean at SS and -4.2 ps at FF on average, which
# left no size of an LVT leaf within 10 ps at both. An SLVT cell's delay grows
# less from FF to SS (BUFx12f 1.62 times against 1.69 in the Liberty).
set port_leaf_sizes [concat $leaf_sizes [lmap size $leaf_sizes {string map {_L _SL} $size}]]
# The flow moves each port budget by the offset of its reference register
# from each corner's mean and by this much more (ps); see read_sdc_at_each_mean.
# The flow's extraction and sign-off's gave hold on one input 2.6 ps apart
# at SS on run 016.
set port_reference_guard 2.0
set leaf_slew_limit 45.0
set leaf_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# A group gate whose registers lie earlier than this (ps) from the mean at
# the best size that meets the slew limit is fed through one of the delay
# cells above. On run 027 the tree stage kept gates at sizes over the limit
# (up to 99.6 ps at SS), the ECO stage then sized them up for the sign-off
# command's clock slew, and their registers came 27 ps early.
set group_gate_lead 4.0
# Leaves whose registers lie later than this (ps) from the mean are sized
# up (balance_late_leaves).
set late_leaf_limit 12.0
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
# Global routing keeps a share of each layer's tracks in hand. The upper
# layers lose theirs to the grid's straps already.
set route_adjustments {M2-M5 0.1 M6-M7 0.0}
set route_stop_slack -60.0

# power recovery
# Cells on paths with slack move to a higher threshold voltage while the
# setup slack at SS stays at the repair margin (setup_margin).
set recover_passes 2

# ECO and finish
set eco_rounds 3
set eco_hold_margin 2
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Options that only some layout tools take come from the file that the make
# include names, and are empty without it.
set cts_tool_options {}
set eco_setup_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
