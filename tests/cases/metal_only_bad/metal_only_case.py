# Small DEF and GDS of a routed block, written by the metal-only check's tests

from pathlib import Path

import klayout.db as db

INVERTER = "sky130_fd_sc_hd__inv_1"
FILL = "sky130_fd_sc_hd__fill_1"
ROW_HEIGHT = 2720

# Placed cells: name, master, x and y in nm, orientation
PLACED = [
    ("u_inv0", INVERTER, 10120, 10880, "N"),
    ("u_inv1", INVERTER, 12420, 10880, "N"),
    ("u_inv2", INVERTER, 10120, 13600, "FS"),
    ("FILLER_0_0", FILL, 11500, 10880, "N"),
    ("FILLER_1_0", FILL, 11500, 13600, "FS"),
]


def inverter(layout):
    cell = layout.create_cell(INVERTER)
    shapes = [((81, 4), (0, 0, 1380, 2720)), ((64, 20), (-190, 1305, 1570, 2910)), ((65, 20), (135, 235, 1245, 985)),
              ((65, 20), (135, 1695, 1245, 2465)), ((66, 20), (530, 105, 860, 2615)), ((66, 44), (175, 325, 345, 495)),
              ((67, 20), (85, 255, 445, 885)), ((67, 20), (935, 255, 1295, 2465)), ((67, 16), (935, 1105, 1295, 1445)),
              ((93, 44), (0, 0, 1380, 1015)), ((94, 20), (0, 1425, 1380, 2910)), ((68, 20), (0, -240, 1380, 240)),
              ((68, 20), (0, 2480, 1380, 2960))]
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    cell.shapes(layout.layer(67, 5)).insert(db.Text("Y", db.Trans(1115, 1275)))
    return cell


def fill(layout):
    cell = layout.create_cell(FILL)
    for (layer, datatype), box in [((81, 4), (0, 0, 460, 2720)), ((64, 20), (-190, 1305, 650, 2910)),
                                   ((68, 20), (0, -240, 460, 240))]:
        cell.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    return cell


def via(layout):
    cell = layout.create_cell("VIA_L1M1_PR")
    for (layer, datatype), box in [((67, 20), (-85, -85, 85, 85)), ((67, 44), (-85, -85, 85, 85)),
                                   ((68, 20), (-145, -115, 145, 115))]:
        cell.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    return cell


def transformation(x, y, orientation):
    if orientation == "N":
        return db.Trans(db.Trans.R0, db.Vector(x, y))
    if orientation == "FS":
        return db.Trans(db.Trans.M0, db.Vector(x, y + ROW_HEIGHT))
    raise ValueError(orientation)


def build_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("acq")
    masters = {INVERTER: inverter(layout), FILL: fill(layout)}
    for _, master, x, y, orientation in PLACED:
        top.insert(db.CellInstArray(masters[master].cell_index(), transformation(x, y, orientation)))

    # Routing: a via on u_inv0's output pin, wires on met1 and met2, the met5 grid with its via4 and label
    contact = via(layout)
    top.insert(db.CellInstArray(contact.cell_index(), db.Trans(db.Vector(10120 + 1115, 10880 + 1275))))
    top.shapes(layout.layer(68, 20)).insert(db.Box(11090, 12000, 16000, 12300))
    top.shapes(layout.layer(69, 20)).insert(db.Box(15700, 9000, 15980, 16000))
    top.shapes(layout.layer(71, 20)).insert(db.Box(4000, 0, 5600, 20000))
    top.shapes(layout.layer(72, 20)).insert(db.Box(0, 4000, 20000, 5600))
    top.shapes(layout.layer(71, 44)).insert(db.Box(4400, 4400, 5200, 5200))
    top.shapes(layout.layer(72, 5)).insert(db.Text("VPWR", db.Trans(10000, 4800)))
    top.shapes(layout.layer(235, 4)).insert(db.Box(0, 0, 40000, 40000))
    return layout


def def_text(placed=PLACED):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN acq ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
             "ROW ROW_0 unithd 10120 10880 N DO 20 BY 1 STEP 460 0 ;",
             "ROW ROW_1 unithd 10120 13600 FS DO 20 BY 1 STEP 460 0 ;",
             f"COMPONENTS {len(placed)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;" for name, master, x, y, orientation in placed]
    lines += ["END COMPONENTS", "NETS 1 ;", "    - n_y ( u_inv0 Y ) ( u_inv1 A ) + USE SIGNAL",
              "      + ROUTED met1 ( 11235 12155 ) ( 12760 * ) ;", "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write_case(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "start.def").write_text(def_text())
    build_layout().write(str(folder / "start.gds"))
    return folder / "start.def", folder / "start.gds"
