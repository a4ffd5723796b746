include = "signoff/norfork_rpt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/norfork_rpt.v"
def = "build/flow/final/norfork_rpt.def"
gds = "build/flow/final/norfork_rpt.gds"

[[mode]]
name = "func"
sdc = ["constraints/norfork_rpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/norfork_rpt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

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
