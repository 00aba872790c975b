include = "signoff/ilf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ilf_top.v"
def = "build/flow/final/ilf_top.def"
gds = "build/flow/final/ilf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilf_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"
