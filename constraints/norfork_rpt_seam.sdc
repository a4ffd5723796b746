set_units -time ps -capacitance fF

# Two instances abutted north to south, both clocked from one SoC source.
# The skew between their clock pins (seam_skew, ps) is added to the
# uncertainty, so that it counts against setup and hold whichever instance
# is clocked later.

# clk at 1.32 GHz (release 2.0), as in the functional constraints
set clk_period 757.57
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {25.25 + $seam_skew}] [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $seam_skew}] [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup [expr {150 + $seam_skew}] [get_clocks ring_clk]
set_clock_uncertainty -hold [expr {8 + $seam_skew}] [get_clocks ring_clk]

set_propagated_clock [all_clocks]

# No derate is set here. The views were written with the block's 5% derates
# on cells and wires, so each arc carries them already, and nothing of the
# SoC lies between the two instances.
