include = "signoff/dcu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dcu/synth.v"
def = "build/dcu/final.def"
gds = "build/dcu/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=workload"
from_ns = "frame_start_ns"
to_ns = "frame_end_ns"
