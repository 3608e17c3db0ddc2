# Deliberate test fault of the SRAM clock pin check: the clock gate of u_res port 0 held open

import re
import sys
from pathlib import Path

GATE = r"\u_res.u_gate0.u_cell"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_gate_open.py NETLIST")
    path = Path(sys.argv[1])
    if not path.is_file():
        sys.exit(f"sram_gate_open: no netlist at {path}")
    text = path.read_text()

    # Find the gate's instance
    pattern = re.compile(r"\bsky130_fd_sc_hd__sdlclkp_\w+\s+" + re.escape(GATE) + r"\s+\((.*?)\);", re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"sram_gate_open: FAILED, {len(found)} clock gate cells named {GATE} in {path}, 1 expected")
    instance = found[0]
    body = instance.group(1)

    # Tie its enable high
    pins = list(re.finditer(r"\.GATE\(([^()]*)\)", body))
    if len(pins) != 1:
        sys.exit(f"sram_gate_open: FAILED, {GATE} has {len(pins)} GATE connections")
    net = pins[0].group(1).strip()
    if net == "1'b1":
        sys.exit(f"sram_gate_open: FAILED, the GATE input of {GATE} is already tied high")
    start = instance.start(1) + pins[0].start()
    end = instance.start(1) + pins[0].end()
    text = text[:start] + ".GATE(1'b1)" + text[end:]

    path.write_text(text)
    print(f"sram_gate_open: {GATE} in {path}: GATE moved from {net} to 1'b1")


if __name__ == "__main__":
    main()
