#!/usr/bin/env python3
# Deliberate test fault of the metal-only check: one standard cell of an ECO result moved by one site

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))

import metal_only_check  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_cell_moved.py DEF GDS")
    def_path, gds_path = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (def_path, gds_path):
        if not path.is_file():
            sys.exit(f"eco_cell_moved: FAILED, no file at {path}")
    try:
        layout = metal_only_check.read_gds(gds_path)
        text, name, master, old, new = metal_only_check.move_cell(def_path.read_text(), layout)
    except metal_only_check.CheckError as error:
        sys.exit(f"eco_cell_moved: FAILED, {error}")

    # Write the GDS first, so that a failed write leaves the DEF as it was
    layout.write(str(gds_path))
    def_path.write_text(text)
    print(f"eco_cell_moved: {name} ({master}) moved from {old} to {new} in {def_path} and {gds_path}")


if __name__ == "__main__":
    main()
