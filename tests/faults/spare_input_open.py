#!/usr/bin/env python3
# Deliberate test fault of the spare check: input B of spare_g0_nand2_0 left unconnected

import re
import sys
from pathlib import Path

CELL = "spare_g0_nand2_0"
PIN = "B"


def fail(message):
    sys.exit(f"spare_input_open: FAILED, {message}")


def open_in_netlist(path):
    text = path.read_text()
    found = list(re.finditer(r"^[ \t]*(\S+)[ \t]+" + CELL + r"\s*\((.*?)\);", text, re.M | re.S))
    if len(found) != 1:
        fail(f"{len(found)} instances named {CELL} in {path}, 1 expected")
    body = found[0].group(2)

    # Drop the pin's connection and the comma that joins it to the others
    connections = [part.strip() for part in body.split(",") if part.strip()]
    kept = [part for part in connections if not re.match(r"^\." + PIN + r"\s*\(", part)]
    if len(kept) != len(connections) - 1:
        fail(f"{CELL} has no connection of pin {PIN} in {path}")
    net = re.match(r"^\." + PIN + r"\s*\(\s*(.*?)\s*\)$", next(part for part in connections if part not in kept),
                   re.S).group(1)
    text = text[:found[0].start(2)] + ",\n    ".join(kept) + text[found[0].end(2):]
    path.write_text(text)
    print(f"spare_input_open: {CELL} pin {PIN} taken off {net} in {path}")


def open_in_def(path):
    text = path.read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    connection = re.compile(r"\(\s*" + CELL + r"\s+" + PIN + r"\s*\)\s?")
    found = list(connection.finditer(text, start, end))
    if len(found) != 1:
        fail(f"{len(found)} connections of {CELL} {PIN} in the nets of {path}, 1 expected")
    heads = list(re.compile(r"^[ \t]*-[ \t]+(\S+)", re.M).finditer(text, start, found[0].start()))
    net = heads[-1].group(1) if heads else "?"
    text = text[:found[0].start()] + text[found[0].end():]
    path.write_text(text)
    print(f"spare_input_open: {CELL} pin {PIN} taken off {net} in {path}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: spare_input_open.py NETLIST [DEF]")
    paths = [Path(argument) for argument in sys.argv[1:]]
    for path in paths:
        if not path.is_file():
            fail(f"no file at {path}")
    open_in_netlist(paths[0])
    if len(paths) == 2:
        open_in_def(paths[1])


if __name__ == "__main__":
    main()
