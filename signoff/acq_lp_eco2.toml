# Bowfell-ACQ, level acq, release 2.2: release 2.1 judged with a stronger bench and the core reset timed in sign-off
include = ["signoff/acq-lp-eco2.limits.toml", "signoff/acq_lp_eco2_common.toml", "signoff/acq_strip_power.toml"]
name = "acq-lp-eco2"
design = "$build/lp_eco2/src/design.json"

# make writes below build/ by default; give -D build=FOLDER for another build folder
[vars]
build = "build"

# release 2.1's sources with release 2.2's bench, release 2.1's synthesized netlist as the reference, and the ECO
# on release 2.1's routed layout
[files]
synth = "$build/lp_eco/synth/acq.v"
def = "$build/layout_lp_eco2/final/final.def"
gds = "$build/layout_lp_eco2/gds/acq.gds"

# the layout holds release 2.1's scan flops and chains unchanged
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins and stitched in release 2.0's layout, and release 2.1's ECO adds its reset stage to a chain; release 2.2's ECO adds buffers alone"

# release 2.1's routed layout, whose placement, pins, pin order and outline the ECO keeps
[frozen]
start = "$build/layout_lp_eco/final/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 2.2 adds buffers on free sites to the core reset's tree and removes no cell of release 2.1"

# the core reset from a flop on clk in the chip, within 1.0 ns of the edge, as the integration guide requires
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

# The clock-pin check must see a gate held open and two gate outputs swapped on release 2.2's netlist, as on
# release 2.1's.
[[fault]]
name = "sram_gate_open"
build = "python3 tests/faults/sram_gate_open.py build/layout_lp_eco2/final/final.v"
command = "make clock-pin-check OUTLINE=lp_eco2"
says = "clock edges and selects differ at 1 port: u_res.port0"
needs = ["build/layout_lp_eco2/final/final.v"]

[[fault]]
name = "sram_gates_swapped"
build = "python3 tests/faults/sram_gates_swapped.py build/layout_lp_eco2/final/final.v"
command = "make clock-pin-check OUTLINE=lp_eco2"
says = "FAILED, clock edges and selects differ at"
needs = ["build/layout_lp_eco2/final/final.v"]

# Release 2.2's bench must still catch release 2.1's two faults, each planted in release 2.1's RTL patch, and a
# select that the specification does not give.
[[fault]]
name = "one_beat_flush"
patch = "tests/faults/lp_eco_one_beat_flush.patch"
command = "make reset-cases-lp-eco2"
says = "runs not as expected"

[[fault]]
name = "open_port"
patch = "tests/faults/lp_eco_open_port.patch"
command = "make reset-cases-lp-eco2"
says = "runs not as expected"

[[fault]]
name = "extra_select"
patch = "tests/faults/lp_eco2_extra_select.patch"
command = "make reset-cases-lp-eco2"
says = "which selects it at steps 2 and 3 alone"

# The proof of the reset exceptions must refuse a false path whose proof is missing and an exception that ends at an
# SRAM pin, each planted in the committed exceptions file.
[[fault]]
name = "unproved_false_path"
patch = "tests/faults/lp_eco2_unproved_false_path.patch"
command = "make reset-exceptions-check"
says = "has no proof comment right above it"
needs = ["build/layout_lp_eco2/final/final.v"]

[[fault]]
name = "sram_exception"
patch = "tests/faults/lp_eco2_sram_exception.patch"
command = "make reset-exceptions-check"
says = "ends at SRAM pin"
needs = ["build/layout_lp_eco2/final/final.v"]

# The trial ECO of runs/lp_eco2_layout.rst added 12 cells and routed 33 nets again (the command's own counts), so
# the final ECO may add at most twice as many cells and route at most twice as many nets again.
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "nets_rerouted"
max = 66
