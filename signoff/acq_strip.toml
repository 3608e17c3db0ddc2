# Bowfell-ACQ, level acq, revised outline: the implementation
include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_strip_power.toml"]
name = "acq-strip"
design = "design.json"

# make writes below build/ by default; give -D build=FOLDER for another build folder
[vars]
build = "build"

# the base's scan-stitched netlist, placed and routed in the smaller outline
[files]
synth = "$build/layout/scan_stitch/scan_stitch.v"
def = "$build/layout_strip/final/final.def"
gds = "$build/layout_strip/gds/acq.gds"

# the starting netlist already holds the scan flops and chains, so equivalence compares them in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "flops were swapped for their scan twins and stitched in the base layout, whose netlist this outline takes unchanged"

# the base layout at scan stitching holds this netlist and the base's pins
# Only the south pins may move, up with the edge; the floorplan check holds their order and the kept edges' shapes
# against the base's final DEF, since keep cannot name one edge.
[frozen]
start = "$build/layout/scan_stitch/scan_stitch.def"
keep = ["logic", "pin_order", "pins"]
except = ["rsd_*"]
reason = "the south edge moves up by the strip's height, and its pins with it"
