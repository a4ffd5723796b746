set_units -time ps -capacitance fF

if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}

# clk at 1.32 GHz (release 2.0), rounded down to 10 fs. Every figure below
# that follows the clk period is derived from clk_period.
set clk_period 757.57
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25.25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The two clocks are asynchronous. Each crossing passes a synchronizer or a
# handshake that holds its data stable, so it is bounded to one period of the
# receiving clock and has no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# mode
# scan_en is held low in functional operation, so the scan flops take their
# data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# pixel bus
set bus_inputs [get_ports {bus_in_valid bus_in_data[*] bus_in_pair[*] bus_in_row[*] bus_in_frame[*] bus_in_sol bus_in_eof}]
set bus_outputs [get_ports {bus_out_valid bus_out_data[*] bus_out_pair[*] bus_out_row[*] bus_out_frame[*] bus_out_sol bus_out_eof}]
set_input_delay {*}$clk_outside -max 300 $bus_inputs
set_input_delay {*}$clk_outside -min 0 $bus_inputs
set_output_delay {*}$clk_outside -max 300 $bus_outputs
set_output_delay {*}$clk_outside -min 0 $bus_outputs

# profile stream
set_input_delay {*}$clk_outside -max 420 [get_ports prof_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports prof_ready]
set_output_delay {*}$clk_outside -max 420 [get_ports {prof_valid prof_last prof_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {prof_valid prof_last prof_data[*]}]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_last ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_last ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 1800 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1800 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports, idle in functional operation
# chain 0 holds the ring_clk flops and chains 1 to 15 the clk flops
set clk_chains {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend clk_chains $chain
}
# a small budget keeps them timed while scan_en is held low
set clk_scan_in [get_ports [lmap chain $clk_chains {string cat scan_in\[ $chain \]}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {string cat scan_out\[ $chain \]}]]
set_input_delay {*}$clk_outside -max 100 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 100 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[0]}]

# resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# The reset inputs are asynchronous and enter through a two-flop reset
# synchronizer each, so they are bounded to one period and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
