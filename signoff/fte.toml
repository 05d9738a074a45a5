include = "signoff/fte.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/fte.v"
def = "build/flow/final/fte.def"
gds = "build/flow/final/fte.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# POWER
[power]
workload = "test=workload"
from_ns = "search_start_ns"
to_ns = "idle_end_ns"
