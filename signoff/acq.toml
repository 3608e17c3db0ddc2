# Bowfell-ACQ, level acq: the implementation
include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_power.toml"]
design = "design.json"

# make writes below build/ by default; give -D build=FOLDER for another build folder
[vars]
build = "build"

[files]
synth = "$build/synth/acq.v"
def = "$build/layout/final/final.def"
gds = "$build/layout/gds/acq.gds"

# scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched by location after global placement"
