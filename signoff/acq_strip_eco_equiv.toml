# Bowfell-ACQ, level acq, ECO revision against the revised outline of release 1.0, run with --only equiv
# With both expiry flags held at 0, the ECO's netlist must equal the 1.0 revised outline's final netlist.
include = ["signoff/acq.limits.toml", "signoff/acq_common.toml", "signoff/acq_strip_power.toml"]
name = "acq-strip-eco-equiv"
design = "$build/eco/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/layout_strip/final/final.v"
def = "$build/layout_eco/final/final.def"
gds = "$build/layout_eco/gds/acq.gds"

# Scan in both netlists
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "both netlists carry the scan chains, which the ECO lengthens by its three flops in chain 0; they are compared in functional mode"

# The flags enter the 1.0 logic at the gate that forces bit 24 and at the scan inputs of the flops after them.
# Keep these holds at stage layout, because the 1.0 netlist lacks the ECO's cells. At stage synthesis the check
# cannot pair the four registers that the new ones feed.
[[inserted]]
hold = { "eco_expiry_force/C" = 0, "u_prop.entry[0][21]$_DFFE_PP_/SCD" = 0, "u_prop.live_start[6]$_DFFE_PP0P_/SCD" = 0, "u_prop.staged_start[26]$_DFFE_PP0P_/SCD" = 0 }
stage = "layout"
reason = "the ECO adds the two expiry flags and the register that stages the snapshot's flag to the routed 1.0 layout; held at 0 where they enter the 1.0 logic, they leave its function"
