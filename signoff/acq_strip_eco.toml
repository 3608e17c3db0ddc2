# Bowfell-ACQ, level acq, ECO revision of the revised outline: the peak expiry
include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_strip_power.toml"]
name = "acq-strip-eco"
design = "$build/eco/src/design.json"

# make writes below build/ by default; give -D build=FOLDER for another build folder
[vars]
build = "build"

# the patched copy, resynthesized as the reference, and the ECO on the revised outline's routed layout
[files]
synth = "$build/eco/synth/acq.v"
def = "$build/layout_eco/final/final.def"
gds = "$build/layout_eco/gds/acq.gds"

# the layout holds the scan flops and chains of the revised outline, and the ECO's new flops join them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins and stitched in the base layout; the ECO adds its flops as scan flops between two flops of a chain"

# the revised outline's routed layout of release 1.0, whose pins, outline and placement the ECO keeps
# The check counts no fill cell, so the fill that gave way to the new cells needs no entry here; the ECO stage
# lists it in eco_cells.txt.
[frozen]
start = "$build/layout_strip/final/final.def"
keep = ["pins", "pin_order", "outline", "placement"]

# The resynthesized copy holds 572 cells more than the 1.0 netlist (40,385 against 39,813), and the ECO copies
# only the new registers' cones, so it may add no more cells than that.
[[goal]]
figure = "cells_added"
max = 572

# Each added cell drives one new net, and the cones read 143 existing nets; with the clock, reset, scan and
# bit 24's input, about 160 existing nets are touched, so no more than 572 + 160 nets may be routed again.
[[goal]]
figure = "nets_rerouted"
max = 732

# the bench of the expiry must catch the 1.0 comparison and a flag that never clears, planted in the ECO's patch
[[fault]]
name = "eco_old_comparison"
patch = "tests/faults/eco_old_comparison.patch"
command = "make expiry-bench"
says = "bench FAILED on the patched sources"

[[fault]]
name = "eco_sticky_flag"
patch = "tests/faults/eco_sticky_flag.patch"
command = "make expiry-bench"
says = "bench FAILED on the patched sources"

# the unit bench must also catch the survivor of the mutant draw in the age check, which no port shows
[[fault]]
name = "eco_age_borrow"
patch = "tests/faults/eco_age_borrow.patch"
command = "make expiry-bench"
says = "bench FAILED on the patched sources"
