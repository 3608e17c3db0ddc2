#!/usr/bin/env python3
# Picture of the cells in an area of a placed DEF

import argparse
import re
import subprocess
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def read_sizes(lef_files):
    """Returns each master's width and height in microns from the LEF files."""
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(def_file):
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    statements = section.replace("\n", " ").split(";")
    cells = []
    for statement in statements:
        match = COMPONENT.match(statement + " ")
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if not cells:
        raise ValueError(f"{def_file}: no placed component")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Draws the cells of a DEF inside an area, the ones that a change added in red.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes (repeatable)")
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in microns")
    parser.add_argument("--before", help="DEF of the layout before the change: cells that it lacks are drawn in red")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--marks", action="store_true",
                        help="draw only the macros and the new cells, each new cell as a mark of at least 4 pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in args.area.split())
    sizes = read_sizes(args.lef)
    cells = read_components(args.def_file)
    old_names = {name for name, *rest in read_components(args.before)} if args.before else None
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)
    shapes = []
    counts = {"new": 0, "fill": 0, "logic": 0}
    for name, master, x, y in cells:
        if master not in sizes:
            print(f"eco_picture: no size for {master}")
            return 1
        width, tall = sizes[master]
        if x + width < x0 or x > x1 or y + tall < y0 or y > y1:
            continue
        if old_names is not None and name not in old_names and "__fill_" not in master:
            colour, kind = "#d62728", "new"
        elif "__fill_" in master or "__tap" in master:
            colour, kind = "#e8e8e8", "fill"
        else:
            colour, kind = "#7f9fbf", "logic"
        counts[kind] += 1
        left = (x - x0) * scale
        top = (y1 - y - tall) * scale
        # In marks only the macros and the new cells are drawn, the new ones large enough to see on a whole die
        if args.marks:
            if kind == "new":
                side = 4.0
                shapes.append(f'<rect x="{left - side / 2:.2f}" y="{top - side / 2:.2f}" width="{side:.2f}" '
                              f'height="{side:.2f}" fill="{colour}"/>')
            elif "sram" in master:
                shapes.append(f'<rect x="{left:.2f}" y="{top:.2f}" width="{width * scale:.2f}" '
                              f'height="{tall * scale:.2f}" fill="#c8c8c8" stroke="#404040" stroke-width="0.5"/>')
            continue
        shapes.append(f'<rect x="{left:.2f}" y="{top:.2f}" width="{width * scale:.2f}" height="{tall * scale:.2f}" '
                      f'fill="{colour}" stroke="#404040" stroke-width="0.2"/>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">'
           f'<rect width="100%" height="100%" fill="white"/>{"".join(shapes)}</svg>')
    svg_file = Path(args.out).with_suffix(".svg")
    svg_file.write_text(svg)
    subprocess.run(["magick", str(svg_file), args.out], check=True)
    print(f"eco_picture: {counts['logic']} cells, {counts['new']} new, {counts['fill']} fill and taps in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
