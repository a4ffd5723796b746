set_units -time ps -capacitance fF

if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The two clocks stay asynchronous in shift, and no chain crosses between
# them. Functional crossings are bounded to one period of the receiving clock
# and have no hold check, as in functional operation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# mode
# scan_en is held high while the chains shift, so every scan flop takes its
# scan input and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 10 [get_ports prof_*]

# timing derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains
# chain 0 holds the ring_clk flops and chains 1 to 15 the clk flops
set clk_chains {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend clk_chains $chain
}
set_input_delay {*}$clk_outside -max 2500 [get_ports [lmap chain $clk_chains {string cat scan_in\[ $chain \]}]]
set_input_delay {*}$clk_outside -min 0 [get_ports [lmap chain $clk_chains {string cat scan_in\[ $chain \]}]]
set_output_delay {*}$clk_outside -max 2500 [get_ports [lmap chain $clk_chains {string cat scan_out\[ $chain \]}]]
set_output_delay {*}$clk_outside -min 0 [get_ports [lmap chain $clk_chains {string cat scan_out\[ $chain \]}]]
set_input_delay {*}$ring_outside -max 2500 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[0]}]

# scan enable, which reaches flops and clock gates of both clocks
set_input_delay {*}$clk_outside -max 2500 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# pixel bus and profile stream, on the tester's side
set clk_inputs [get_ports {bus_in_valid bus_in_data[*] bus_in_pair[*] bus_in_row[*] bus_in_frame[*] bus_in_sol bus_in_eof prof_ready}]
set clk_outputs [get_ports {bus_out_valid bus_out_data[*] bus_out_pair[*] bus_out_row[*] bus_out_frame[*] bus_out_sol bus_out_eof prof_valid prof_last prof_data[*]}]
set_input_delay {*}$clk_outside -max 2500 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 2500 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_last ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_last ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
set_input_delay {*}$clk_outside -max 2500 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# The reset inputs are asynchronous and enter through a two-flop reset
# synchronizer each, so they are bounded to one period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
