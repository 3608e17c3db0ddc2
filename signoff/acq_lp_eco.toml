# Bowfell-ACQ, level acq, release 2.1: the core reset fix, an ECO on release 2.0's routed layout
include = ["signoff/acq-lp-eco.limits.toml", "signoff/acq_common.toml", "signoff/acq_strip_power.toml"]
name = "acq-lp-eco"
design = "$build/lp_eco/src/design.json"

# make writes below build/ by default; give -D build=FOLDER for another build folder
[vars]
build = "build"

# release 2.0's sources with the core reset fix, resynthesized as the reference, and the ECO on 2.0's routed layout
[files]
synth = "$build/lp_eco/synth/acq.v"
def = "$build/layout_lp_eco/final/final.def"
gds = "$build/layout_lp_eco/gds/acq.gds"

# the layout holds release 2.0's scan flops and chains, and the ECO's reset stage joins chain 5
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins and stitched in release 2.0's layout; the ECO adds the reset stage as a scan flop between two flops of a chain, and its port flops keep their places in the chains"

# release 2.0's routed layout, whose placement, pins, pin order and outline the ECO keeps
[frozen]
start = "$build/layout_lp/final/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["u_link.hyp_ready$_DFF_P_", "u_rsd_out.rsd_valid$_DFFE_PP_", "u_seq.u_wake.tk_wake_ack$_DFF_P_", "rebuffer3641", "rebuffer3642"]
reason = "the three port flops become flops with a clear, which the ports' reset drives, so each is removed and its twin with a clear placed on free sites; the ready flop's twin goes beside its port's driver, so the two repeaters on its old wire to the port go too (with the antenna diodes on that wire, which the check does not count)"

# The clock-pin check must see a gate held open and two gate outputs swapped on the ECO's netlist, as on release 2.0's.
[[fault]]
name = "sram_gate_open"
build = "python3 tests/faults/sram_gate_open.py build/layout_lp_eco/final/final.v"
command = "make clock-pin-check OUTLINE=lp_eco"
says = "clock edges and selects differ at 1 port: u_res.port0"
needs = ["build/layout_lp_eco/final/final.v"]

[[fault]]
name = "sram_gates_swapped"
build = "python3 tests/faults/sram_gates_swapped.py build/layout_lp_eco/final/final.v"
command = "make clock-pin-check OUTLINE=lp_eco"
says = "FAILED, clock edges and selects differ at"
needs = ["build/layout_lp_eco/final/final.v"]

# The new bench must catch the released one-beat FLUSH and a ready port that stays open at the first edge of reset,
# each planted in the patch of release 2.1's RTL.
[[fault]]
name = "one_beat_flush"
patch = "tests/faults/lp_eco_one_beat_flush.patch"
command = "make reset-cases"
says = "runs not as expected"

[[fault]]
name = "open_port"
patch = "tests/faults/lp_eco_open_port.patch"
command = "make reset-cases"
says = "runs not as expected"

# The trial ECO of runs/lp_eco_layout.rst added 79 cells and routed 163 nets again (the command's own counts, at
# commit 9eb47b1), so the final ECO may add at most twice as many cells and route at most twice as many nets again.
[[goal]]
figure = "cells_added"
max = 158

[[goal]]
figure = "nets_rerouted"
max = 326
