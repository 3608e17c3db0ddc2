# Small netlist, DEF and spare list with spare groups, written by the spare check's tests

from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
MIX = [("inv", "inv_2", 2, ["A"]), ("nand2", "nand2_2", 2, ["A", "B"]), ("nor2", "nor2_2", 2, ["A", "B"]),
       ("mux2", "mux2_2", 1, ["A0", "A1", "S"]), ("a21oi", "a21oi_2", 1, ["A1", "A2", "B1"]),
       ("o21ai", "o21ai_2", 1, ["A1", "A2", "B1"]), ("xor2", "xor2_2", 1, ["A", "B"]),
       ("sdfrtp", "sdfrtp_2", 2, ["CLK", "D", "RESET_B", "SCD", "SCE"]), ("conb", "conb_1", 1, [])]
WIDTH = {"inv_2": 1.38, "nand2_2": 2.3, "nor2_2": 2.3, "mux2_2": 4.14, "a21oi_2": 3.22, "o21ai_2": 3.22,
         "xor2_2": 5.52, "sdfrtp_2": 11.96, "conb_1": 1.38}

# Logic that is no spare: a port buffer, an inverter and a flop
LOGIC = [
    ("buf_1", "u_in", {"A": "a", "X": "n_in"}, (20.24, 10.88), "N"),
    ("inv_1", "u_inv", {"A": "n_in", "Y": "n_mid"}, (25.3, 10.88), "N"),
    ("dfrtp_1", "u_flop", {"CLK": "clk", "D": "n_mid", "RESET_B": "rst_n", "Q": "y"}, (30.36, 10.88), "N"),
]


def spares(groups):
    rows = []
    for group in range(groups):
        x, y = 40.02 + 60.26 * group, 13.6
        for function, master, count, _ in MIX:
            for index in range(count):
                rows.append((group, f"spare_g{group}_{function}_{index}", function, PREFIX + master, round(x, 2), y, "FS"))
                x += WIDTH[master]
    return rows


def write_case(folder, groups=2):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rows = spares(groups)
    inputs = {function: pins for function, _, _, pins in MIX}

    # Spare list
    lines = ["# spare cells of the test case", "# group\tname\tfunction\tmaster\tx_um\ty_um\torientation"]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    (folder / "spares.tsv").write_text("\n".join(lines) + "\n")

    # Netlist
    nets = {}
    instances = []
    for master, name, pins, _, _ in LOGIC:
        instances.append(f" {PREFIX}{master} {name} (" + ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
                         + ");")
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    for group, name, function, master, _, _, _ in rows:
        tie = f"spare_g{group}_lo"
        pins = {"LO": tie} if function == "conb" else {pin: tie for pin in inputs[function]}
        instances.append(f" {master} {name} (" + ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
                         + ");")
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    ports = [("input", "a"), ("input", "clk"), ("input", "rst_n"), ("output", "y")]
    wires = sorted(net for net in nets if net not in dict((name, kind) for kind, name in ports))
    text = ["module acq (" + ",\n    ".join(name for _, name in ports) + ");"]
    text += [f" {kind} {name};" for kind, name in ports]
    text += [""] + [f" wire {net};" for net in wires] + [""]
    text += instances + ["endmodule"]
    (folder / "final.v").write_text("\n".join(text) + "\n")

    # DEF
    components = [(name, PREFIX + master, x, y, orientation) for master, name, _, (x, y), orientation in LOGIC]
    components += [(name, master, x, y, orientation) for _, name, _, master, x, y, orientation in rows]
    definition = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN acq ;",
                  "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {int(60260 * groups + 60000)} 40000 ) ;",
                  f"COMPONENTS {len(components)} ;"]
    definition += [f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orientation} ;"
                   for name, master, x, y, orientation in components]
    definition += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    definition += [f"    - {name} + NET {name} + DIRECTION {kind.upper()} + USE SIGNAL ;" for kind, name in ports]
    definition += ["END PINS", f"NETS {len(nets)} ;"]
    for net, pins in sorted(nets.items()):
        port = [f"( PIN {net} ) "] if net in dict((name, kind) for kind, name in ports) else []
        definition.append(f"    - {net} " + "".join(port) + " ".join(f"( {name} {pin} )" for name, pin in pins)
                          + " + USE SIGNAL")
        definition.append("      + ROUTED met1 ( 1000 2000 ) ( 3000 * ) ;")
    definition += ["END NETS", "END DESIGN"]
    (folder / "final.def").write_text("\n".join(definition) + "\n")
    return folder / "final.v", folder / "final.def", folder / "spares.tsv"
