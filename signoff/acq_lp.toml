# Bowfell-ACQ, level acq, release 2.0: the low-power product revision, a clock gate on every SRAM port
include = ["signoff/acq-lp.limits.toml", "signoff/acq_common.toml", "signoff/acq_strip_power.toml"]
name = "acq-lp"
design = "$build/lp/src/design.json"

# make writes below build/ by default; give -D build=FOLDER for another build folder
[vars]
build = "build"

# the ECO revision's sources with the SRAM clock gates, synthesized and laid out afresh in the revised outline
[files]
synth = "$build/lp/synth/acq.v"
def = "$build/layout_lp/final/final.def"
gds = "$build/layout_lp/gds/acq.gds"

# scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched by location after global placement"

# the revised outline's routed layout of release 1.0, whose die, pins and pin order this revision keeps
[frozen]
start = "$build/layout_strip/final/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "a new implementation of the same chip's block: the placement and the logic are new, the die, the pins and their order are the revised outline's"

# The clock-pin check must see a gate held open and two gate outputs swapped, which the equivalence with the gates
# held open and the bench's records cannot. Each fault damages the final netlist in place.
[[fault]]
name = "sram_gate_open"
build = "python3 tests/faults/sram_gate_open.py build/layout_lp/final/final.v"
command = "make clock-pin-check OUTLINE=lp"
says = "clock edges and selects differ at 1 port: u_res.port0"
needs = ["build/layout_lp/final/final.v"]

[[fault]]
name = "sram_gates_swapped"
build = "python3 tests/faults/sram_gates_swapped.py build/layout_lp/final/final.v"
command = "make clock-pin-check OUTLINE=lp"
says = "FAILED, clock edges and selects differ at"
needs = ["build/layout_lp/final/final.v"]
