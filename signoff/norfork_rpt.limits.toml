# norfork_rpt, the road-profile tracker macro: the specification's targets
kind = "block"
kit = "asap7"

# ceiling at twice the 84,000-cell estimate
cells = 168000

[limits]
ir_drop_pct = 3

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.02525]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# pixel bus, north in and south out, abutting the neighbour
[[timing.port]]
name = ["bus_in_*", "bus_out_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# register ring, north in and south out
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# profile stream, east, across a channel
[[timing.port]]
name = ["prof_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["prof_*"]
load_ff = 10.0

# tester side of scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# last road-band sample to last profile word, on full banks:
# 23,000 cycles at four lanes and 31,200 at two
[[goal]]
figure = "profile_latency_cycles"
value = "bench_latency_cycles - 32800 / bench_lanes + 8200"
max = 23000

# outline frozen with the RTL: 251.964 x 181.440 um, from 62% utilization
# at 1.4 to 1 with the die height a whole number of M8 grid pitches
[[goal]]
figure = "die_area_um2"
max = 45716.4
