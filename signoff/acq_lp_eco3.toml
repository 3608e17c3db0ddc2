# Bowfell-ACQ, level acq, release 2.3: release 2.2 with spare cells for metal-only changes
include = ["signoff/acq-lp-eco3.limits.toml", "signoff/acq_lp_eco3_common.toml", "signoff/acq_strip_power.toml"]
name = "acq-lp-eco3"
design = "$build/lp_eco3/src/design.json"

# make writes below build/ by default; give -D build=FOLDER for another build folder
[vars]
build = "build"

# release 2.2's sources, release 2.2's final netlist as the reference, and the spares on release 2.2's routed layout
[files]
synth = "$build/layout_lp_eco2/final/final.v"
def = "$build/layout_lp_eco3/final/final.def"
gds = "$build/layout_lp_eco3/gds/acq.gds"

# the reference already holds the scan flops and chains, which the spare cells leave as they are
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "flops are swapped for their scan twins and stitched in release 2.0's layout and release 2.1's ECO adds its reset stage to a chain; release 2.2's final netlist, the reference, holds both, and the spare cells join no chain"

# release 2.2's routed layout, whose placement, pins, pin order and outline the spare cells keep
[frozen]
start = "$build/layout_lp_eco2/final/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 2.3 adds spare cells on fill sites of release 2.2's routed layout and removes no other cell"

# the core reset from a flop on clk in the chip, within 1.0 ns of the edge, as the integration guide requires
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

# The spares' outputs have no net, so the structure check finds no constant output to list: an [[allow]] of
# constant_output for spare_g* fails as a name that matches nothing. The spares check (make spares-check) holds
# every spare input on its group's tie and every unused output unloaded.

# The clock-pin check must see a gate held open and two gate outputs swapped on release 2.3's netlist, as on
# release 2.2's.
[[fault]]
name = "sram_gate_open"
build = "python3 tests/faults/sram_gate_open.py build/layout_lp_eco3/final/final.v"
command = "make clock-pin-check OUTLINE=lp_eco3"
says = "clock edges and selects differ at 1 port: u_res.port0"
needs = ["build/layout_lp_eco3/final/final.v"]

[[fault]]
name = "sram_gates_swapped"
build = "python3 tests/faults/sram_gates_swapped.py build/layout_lp_eco3/final/final.v"
command = "make clock-pin-check OUTLINE=lp_eco3"
says = "FAILED, clock edges and selects differ at"
needs = ["build/layout_lp_eco3/final/final.v"]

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

# The proof of release 2.3's reset exceptions must refuse a false path whose proof is missing and an exception that
# ends at an SRAM pin, each planted in its committed exceptions file.
[[fault]]
name = "unproved_false_path"
patch = "tests/faults/lp_eco3_unproved_false_path.patch"
command = "make reset-exceptions-check OUTLINE=lp_eco3"
says = "has no proof comment right above it"
needs = ["build/layout_lp_eco3/final/final.v"]

[[fault]]
name = "sram_exception"
patch = "tests/faults/lp_eco3_sram_exception.patch"
command = "make reset-exceptions-check OUTLINE=lp_eco3"
says = "ends at SRAM pin"
needs = ["build/layout_lp_eco3/final/final.v"]

# The trial of the spare ECO added 637 cells and routed 49 nets again (the command's own counts, all of them the
# new tie nets), so the final ECO may add at most twice as many cells and route at most twice as many nets again.
[[goal]]
figure = "cells_added"
max = 1274

[[goal]]
figure = "nets_rerouted"
max = 98

# The spares check must see a spare input left unconnected, which neither LVS nor equivalence nor timing would see.
[[fault]]
name = "spare_input_open"
build = "python3 tests/faults/spare_input_open.py build/layout_lp_eco3/final/final.v build/layout_lp_eco3/final/final.def"
command = "make spares-check OUTLINE=lp_eco3"
says = "spare_g0_nand2_0 input B has no net"
needs = ["build/layout_lp_eco3/final/final.v", "build/layout_lp_eco3/final/final.def", "build/layout_lp_eco3/eco_spares/spares.tsv"]

# The metal-only check must see one cell moved in a metal-only result. The result is release 2.3's own final DEF and
# GDS, the smallest metal-only change there is, copied once (make metal-only-fault-result) before one cell is moved
# in both.
[[fault]]
name = "eco_cell_moved"
build = "make metal-only-fault-result && python3 tests/faults/eco_cell_moved.py build/metal_only_fault/final.def build/metal_only_fault/acq.gds"
command = "make metal-only-fault-result && make metal-only-check METAL_DEF=build/metal_only_fault/final.def METAL_GDS=build/metal_only_fault/acq.gds"
says = "moved in the DEF"
needs = ["build/layout_lp_eco3/final/final.def", "build/layout_lp_eco3/gds/acq.gds"]
