#!/usr/bin/env python3
# L outline of the abstract

import argparse
import re
import sys


def fail(message):
    print(f"lef_outline: {message}")
    sys.exit(1)


def read_outline(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([0-9.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    for name in ("notch_width", "notch_height"):
        if name not in values:
            fail(f"{path} sets no {name}")
    return values["notch_width"], values["notch_height"]


def main():
    parser = argparse.ArgumentParser(description="Cut the notch out of the abstract's obstructions and mark the L as its overlap shape")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--outline", required=True)
    args = parser.parse_args()

    notch_width, notch_height = read_outline(args.outline)
    text = open(args.lef).read()

    # Find the box that the obstructions cover, which starts above y = 0 in the revised outline
    obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S)
    if not obs:
        fail(f"{args.lef} has no OBS section")
    boxes = re.findall(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", obs.group(2), re.M)
    if not boxes:
        fail(f"{args.lef} has no obstruction rectangle")
    x0, y0, x1, y1 = boxes[0]
    left, bottom, right, top = (float(value) for value in boxes[0])
    if right - left <= notch_width or top - bottom <= notch_height:
        fail(f"a notch of {notch_width} x {notch_height} does not fit the box {boxes[0]}")

    # Split the box into the south arm and the west arm
    arms = [
        (left, bottom, right, top - notch_height),
        (left, top - notch_height, right - notch_width, top),
    ]
    rects = "".join(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in arms)
    full_box = re.compile(r"^\s*RECT\s+" + r"\s+".join(re.escape(value) for value in (x0, y0, x1, y1)) + r"\s*;\s*\n", re.M)
    body, count = full_box.subn(rects, obs.group(2))
    if count < 2:
        fail(f"{args.lef} has {count} obstruction over the whole box, where every layer should have one")

    # Mark the L for overlap checks, so that the notch stays free for the timekeeper
    # The kit's technology LEF defines no overlap layer, and a reader drops the shape unless the technology LEF
    # that it reads defines one. A second LEF cannot add the layer in OpenROAD.
    body += "    LAYER OVERLAP ;\n" + rects
    text = text[:obs.start(2)] + body + text[obs.end(2):]

    # Put the macro's origin at the outline's lower left, since the revised outline keeps the base's coordinates
    if left != 0.0 or bottom != 0.0:
        width = right - left
        height = top - bottom
        text, sized = re.subn(r"^(\s*)SIZE\s+[0-9.]+\s+BY\s+[0-9.]+\s*;", lambda m: f"{m.group(1)}ORIGIN {0.0 - left + 0.0:.3f} {0.0 - bottom:.3f} ;\n{m.group(1)}SIZE {width:.3f} BY {height:.3f} ;", text, count=1, flags=re.M)
        text, placed = re.subn(r"^(\s*)FOREIGN\s+(\S+)\s+0\s+0\s*;", lambda m: f"{m.group(1)}FOREIGN {m.group(2)} {left:.3f} {bottom:.3f} ;", text, count=1, flags=re.M)
        if not sized or not placed:
            fail(f"{args.lef} has no SIZE or FOREIGN line to move to the outline's origin")
    with open(args.lef, "w") as handle:
        handle.write(text)
    print(f"lef_outline: {count} obstruction layers cut to the L from ({left}, {bottom}), notch {notch_width} x {notch_height} left free")
    print("lef_outline: the L is drawn on LAYER OVERLAP, which the reader's technology LEF must define (TYPE OVERLAP)")


if __name__ == "__main__":
    main()
