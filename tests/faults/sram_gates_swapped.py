# Deliberate test fault of the SRAM clock pin check: the gated clocks of u_res port 0 and u_state port 0 swapped

import re
import sys
from pathlib import Path

GATES = [r"\u_res.u_gate0.u_cell", r"\u_state.u_gate0.u_cell"]


def gclk_pin(text, gate, path):
    """Returns the span and net of the GCLK connection of one clock gate cell."""
    pattern = re.compile(r"\bsky130_fd_sc_hd__sdlclkp_\w+\s+" + re.escape(gate) + r"\s+\((.*?)\);", re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"sram_gates_swapped: FAILED, {len(found)} clock gate cells named {gate} in {path}, 1 expected")
    instance = found[0]
    pins = list(re.finditer(r"\.GCLK\(([^()]*)\)", instance.group(1)))
    if len(pins) != 1:
        sys.exit(f"sram_gates_swapped: FAILED, {gate} has {len(pins)} GCLK connections")
    start = instance.start(1) + pins[0].start()
    end = instance.start(1) + pins[0].end()
    # Keep the net's text whole, since an escaped name ends at its space
    return start, end, pins[0].group(1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_gates_swapped.py NETLIST")
    path = Path(sys.argv[1])
    if not path.is_file():
        sys.exit(f"sram_gates_swapped: no netlist at {path}")
    text = path.read_text()

    # Find both outputs
    first, second = (gclk_pin(text, gate, path) for gate in GATES)
    if first[2].strip() == second[2].strip():
        sys.exit(f"sram_gates_swapped: FAILED, both gates drive {first[2]}")

    # Swap them, the later one first so that the earlier span stays valid
    for (start, end, _), net in sorted([(first, second[2]), (second, first[2])], key=lambda item: -item[0][0]):
        text = text[:start] + f".GCLK({net})" + text[end:]

    path.write_text(text)
    print(f"sram_gates_swapped: {path}: {GATES[0]} now drives {second[2].strip()}, {GATES[1]} drives {first[2].strip()}")


if __name__ == "__main__":
    main()
