# Release 1.1: the release 1.0 layout with a clock gate in front of each SRAM,
# made by the ECO stage (flow/gate_eco.tcl) on the 1.0 routed database. The
# RTL is the 1.0 RTL with the patch of eco/ applied; make writes that copy
# and its design description under build/gate_eco.
include = "signoff/norfork_rpt.limits.toml"
name = "norfork_rpt-eco"
design = "build/gate_eco/design.json"
patience = 4

[vars]
flow = "build/gate_eco"

[files]
synth = "$flow/synth/norfork_rpt.v"
def = "$flow/final/norfork_rpt.def"
gds = "$flow/final/norfork_rpt.gds"

# What the ECO leaves as it was in the 1.0 database. The sign-off command
# reads the DEF of that database. Netlist, logic, placement and clock tree
# do not hold: the 18 SRAM leaf buffers give way to ICGs, port leaves are
# resized and hold buffers are added.
[frozen]
start = "build/flow/final/norfork_rpt.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.1 adds the SRAM clock gates and their repairs to the routed 1.0 macro; its ports, pins, outline and upper grid stay"

# Of the 116.2 mW of release 1.0 (run 017), the gates can remove at most
# the macros' clock-pin power in the cycles without an access.
[[goal]]
figure = "power_mw"
max = 70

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

# The design's bench with the checkers of tb/norfork_assertions.sv and the
# SRAM clock checker of tb/norfork_sram_clock_checks.sv bound into the
# design.
[[extra_bench]]
top = "norfork_tb"
files = ["tb/norfork_tb.sv", "tb/norfork_assertions.sv", "tb/norfork_sram_clock_checks.sv"]
plusargs = ["+test=workload", "+test=stride", "+test=sparse", "+test=backpressure", "+test=clk_reset", "+test=ring_reset", "+test=ring", "+test=bus", "+test=intake", "+test=ego"]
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
