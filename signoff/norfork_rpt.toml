include = "signoff/norfork_rpt.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/norfork_rpt.v"
def = "$flow/final/norfork_rpt.def"
gds = "$flow/final/norfork_rpt.gds"

# release 2.1: clk at 1.32 GHz, with the power of release 2.0 cut by 5.3 mW
[[goal]]
figure = "period_ns"
max = 0.75758

[[goal]]
figure = "power_mw"
max = 58

[[mode]]
name = "func"
sdc = ["constraints/norfork_rpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/norfork_rpt_shift.sdc"]

# The scan ports carry no function in func mode: scan_en is held at 0 there,
# the SoC ties scan_in and ignores scan_out, and the constraints give both a
# budget of 100 ps against the mean clock arrival so that they stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# The design's bench with the checkers of tb/norfork_assertions.sv and the SRAM
# clock checker bound into the design. The solver's checker runs in make bench
# instead, because the mutant check reads the RTL flattened, where it finds no
# solver to bind to and fails every run. It stands apart because the design's
# own bench may not bind into the design, and it does not count at a release.
[[extra_bench]]
top = "norfork_tb"
files = ["tb/norfork_tb.sv", "tb/norfork_assertions.sv", "tb/norfork_sram_clock_checks.sv"]
plusargs = ["+test=workload", "+test=stride", "+test=sparse", "+test=backpressure", "+test=clk_reset", "+test=ring_reset", "+test=ring", "+test=bus", "+test=intake", "+test=ego", "+test=stride +cases=tests/negative_pivot"]

# reset inputs pass a two-flop synchronizer in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, one a domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# four-phase handshakes and status levels, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_ack", "u_config.cfg_valid", "u_config.ego_ack", "u_config.reload_req", "u_ring.cfg_req", "u_ring.ego_req", "u_rst_clk.stretch[2]"]
reason = "request and acknowledge levels of the configuration and ego handshakes, and the clk domain's reset and configuration status read by the ring"

# the clk reset seen by the ring's status synchronizer
[[crossing]]
scheme = "reset"
from = ["u_rst_clk.stage2"]
reason = "the synchronized clk reset, which changes one input of its glitch-free OR at a time, into the ring's status synchronizer"

# committed sets, frozen while their request is pending
[[crossing]]
scheme = "qualified"
from = ["u_ring.committed_cfg"]
to = ["u_config.cfg"]
reason = "loaded only while the synchronized configuration request is high, and never changed by the ring domain until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ring.committed_ego"]
to = ["u_config.next_ego"]
reason = "loaded only while the synchronized ego request is high, and never changed by the ring domain until it is acknowledged"
