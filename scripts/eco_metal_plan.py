#!/usr/bin/env python3
# Spare cells for a metal-only ECO

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_metal_cone as cone  # noqa: E402

INFINITE = 1e12
SPARE_OF = {"dfrtp": "sdfrtp", "sdfrtp": "sdfrtp"}
TEST_MODE = "test_mode"
PORT_SYNC_PATTERN = r"u_core_reset\.u_sync\."


class Refusal(Exception):
    pass


# Layout views

def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_placement(def_path, sizes):
    """Centres of the placed cells in um, by instance name, from a DEF's components."""
    centres = {}
    units = 1000.0
    statement = ""
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if not inside:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = float(found.group(1))
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             statement, re.S)
            statement = ""
            if not found:
                continue
            name = found.group(1).replace("\\", "")
            width, height = sizes.get(found.group(2), (0.0, 0.0))
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            centres[name] = (int(found.group(3)) / units + width / 2, int(found.group(4)) / units + height / 2)
    if not centres:
        raise cone.EcoError(f"{def_path}: no placed component read")
    return centres


def read_spares(path):
    spares = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise cone.EcoError(f"{path}:{number}: cannot read '{line}'")
        group, name, function, master = int(fields[0]), fields[1], fields[2], fields[3]
        spares.append({"group": group, "name": name, "function": function, "master": master})
    if not spares:
        raise cone.EcoError(f"{path} lists no spare")
    return spares


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise cone.EcoError(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3]))
    return {chain: [(clock, instance) for _, clock, instance in sorted(members)] for chain, members in chains.items()}


def write_chains(path, chains):
    lines = ["# Scan chains of acq, in shift order from scan_in to scan_out", "# chain\tposition\tclock\tinstance"]
    for chain in sorted(chains):
        for position, (clock, instance) in enumerate(chains[chain]):
            lines.append(f"{chain}\t{position}\t{clock}\t{instance}")
    Path(path).write_text("\n".join(lines) + "\n")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Assignment of cells to spares

def assign(costs):
    """Least-cost assignment of each row to its own column (rows <= columns); returns the column of each row."""
    rows = len(costs)
    if rows == 0:
        return []
    columns = len(costs[0])
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [float("inf")] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = float("inf")
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = costs[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


class Planner:
    def __init__(self, data, netlist, library, centres, spares, chains, reach):
        self.data = data
        self.netlist = netlist
        self.library = library
        self.centres = centres
        self.chains = chains
        self.reach = reach
        self.spares = []
        for spare in spares:
            if spare["name"] not in netlist.cells or spare["name"] not in centres:
                raise cone.EcoError(f"spare {spare['name']} is not in the layout")
            spare["centre"] = centres[spare["name"]]
            spare["free"] = self.is_free(spare)
            self.spares.append(spare)
        self.groups = {}
        for spare in self.spares:
            self.groups.setdefault(spare["group"], []).append(spare)
        self.connections = []
        self.new_nets = []
        self.used = {}
        self.notes = []

    def is_free(self, spare):
        master, pins = self.netlist.cells[spare["name"]]
        tie = f"spare_g{spare['group']}_lo"
        cell = self.library[master]
        if spare["function"] == "conb":
            return "HI" not in pins or pins["HI"] in (None, "")
        return all(pins.get(pin) == tie for pin in cell.inputs)

    # Points of a net: its driver and loads
    def net_points(self, net):
        points = []
        driver = self.netlist.drivers.get(net)
        for instance, _ in ([driver] if driver else []) + self.netlist.loads.get(net, []):
            if instance in self.centres:
                points.append(self.centres[instance])
        return points

    def nearest_net(self, nets, point):
        best, best_distance = None, INFINITE
        for net in nets:
            for other in self.net_points(net):
                if distance(point, other) < best_distance:
                    best, best_distance = net, distance(point, other)
        if best is None:
            best = sorted(nets)[0]
        return best, best_distance

    # Cells of the change and where they want to be
    def build_cells(self):
        cells = {}
        for gate in self.data["gates"]:
            cells[gate["output"]] = {"kind": gate["function"], "inputs": gate["inputs"], "links": [], "gate": gate}
        for register in self.data["new_registers"]:
            cells["reg:" + register["register"]] = {"kind": "sdfrtp", "inputs": {"D": register["d"]}, "links": [],
                                                    "register": register}
        for name, cell in cells.items():
            for node in cell["inputs"].values():
                self.link(cells, name, node)
        for entry in self.data["changed"]:
            if "root" in entry:
                point = self.centres.get(entry["instance"]) if entry["instance"] else None
                target = self.node_cell(entry["root"])
                if target and point:
                    cells[target]["links"].append(("point", point))
        self.cells = cells
        return cells

    def node_cell(self, node):
        if "net" in node:
            return node["net"]
        if "register" in node:
            return "reg:" + node["register"]
        return None

    def link(self, cells, name, node):
        other = self.node_cell(node)
        if other is not None:
            cells[name]["links"].append(("cell", other))
            cells[other]["links"].append(("cell", name))
        elif "layout" in node:
            cells[name]["links"].append(("nets", node["layout"]))

    def aims(self, fixed):
        """Where each cell wants to be: the middle of what it connects to, moved cells pulling each other."""
        known = []
        for cell in self.cells.values():
            for kind, value in cell["links"]:
                if kind == "point":
                    known.append(value)
                elif kind == "nets":
                    known += [point for net in value for point in self.net_points(net)][:50]
        middle = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known)) if known else (0, 0)
        aim = {name: fixed.get(name, middle) for name in self.cells}
        for _ in range(40):
            for name, cell in self.cells.items():
                points = []
                for kind, value in cell["links"]:
                    if kind == "point":
                        points.append(value)
                    elif kind == "nets":
                        net, _ = self.nearest_net(value, aim[name])
                        candidates = self.net_points(net)
                        if candidates:
                            points.append(min(candidates, key=lambda p: distance(p, aim[name])))
                    else:
                        points.append(fixed.get(value, aim[value]))
                if points:
                    aim[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return aim

    def place(self):
        """Gives each cell the nearest free spare of its function within reach, over three rounds."""
        self.build_cells()
        fixed = {}
        choice = {}
        for _ in range(3):
            aim = self.aims(fixed)
            choice = self.match(aim)
            fixed = {name: spare["centre"] for name, spare in choice.items()}
        self.aim = aim
        self.choice = choice
        return choice

    def match(self, aim):
        by_function = {}
        for name, cell in self.cells.items():
            by_function.setdefault(cell["kind"], []).append(name)
        choice = {}
        refusals = []
        for function, names in sorted(by_function.items()):
            free = [spare for spare in self.spares if spare["function"] == function and spare["free"]]
            within = [spare for spare in free if any(distance(spare["centre"], aim[name]) <= self.reach for name in names)]
            costs = [[distance(aim[name], spare["centre"]) if distance(aim[name], spare["centre"]) <= self.reach
                      else INFINITE for spare in free] for name in names]
            columns = assign(costs) if len(free) >= len(names) else None
            if columns is None or any(costs[row][column] >= INFINITE for row, column in enumerate(columns)):
                refusals.append(f"the change needs {len(names)} {function} within {self.reach:.0f} um of the pins that "
                                f"they connect, and {len(within)} free {function} spares lie within reach "
                                f"({len(free)} free in the layout)")
                continue
            for row, column in enumerate(columns):
                choice[names[row]] = free[column]
        if refusals:
            raise Refusal("; ".join(refusals))
        return choice

    # Nets of the change
    def net_of(self, node, point):
        if "layout" in node:
            return self.nearest_net(node["layout"], point)[0]
        if "net" in node:
            return f"eco_metal_{node['net']}"
        if "register" in node:
            return self.register_net(node["register"])
        raise cone.EcoError(f"a tie has no net of its own: {node}")

    def register_net(self, register):
        return "eco_metal_q" + str(sorted(r["register"] for r in self.data["new_registers"]).index(register))

    def tie_net(self, spare, level, why):
        group = spare["group"]
        if level == 0:
            return f"spare_g{group}_lo"
        conb = next(s for s in self.groups[group] if s["function"] == "conb")
        net = f"spare_g{group}_hi"
        if conb["name"] not in self.used:
            self.connections.append((conb["name"], "HI", net))
            self.new_nets.append(net)
            self.used[conb["name"]] = []
        self.used[conb["name"]].append(why)
        return net

    def connect(self, instance, pin, net):
        self.connections.append((instance, pin, net))

    # Traces through the layout's trees
    def clock_source(self, net):
        return cone.trace_clock(self.netlist, self.library, net)

    def reset_source(self, net):
        """Follows a clear net back through buffers, inverters and the scan-mode selection at test_mode 0."""
        inverted = False
        for _ in range(200):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return (f"port:{net}", inverted) if self.netlist.ports.get(net) == "input" else (f"open:{net}", inverted)
            instance, pin = driver
            master, pins = self.netlist.cells[instance]
            cell = self.library[master]
            register = cone.register_name(instance)
            if cell.register is not None and register:
                return f"reg:{register}", inverted
            if cone.is_buffer(cell) or cone.is_inverter(cell):
                inverted ^= cone.is_inverter(cell)
                net = pins[next(iter(cell.inputs))]
                continue
            family = cone.family(master)
            select, select_inverted = self.clock_source(pins["S"])
            if family in ("mux2", "mux2i") and select == f"port:{TEST_MODE}":
                inverted ^= family == "mux2i"
                net = pins["A1" if select_inverted else "A0"]
                continue
            return f"logic:{instance}", inverted
        raise cone.EcoError(f"the clear net {net} does not end")

    def check_clear(self, register, wanted, net):
        source, inverted = self.reset_source(net)
        if (source, inverted) == (wanted["source"], wanted.get("inverted", False)):
            return source
        if re.match(PORT_SYNC_PATTERN, source[4:]) and not re.match(PORT_SYNC_PATTERN, wanted["source"][4:]):
            raise Refusal(f"{register}: the clear net {net} comes from {source}, the synchronizer output that clears "
                          f"the port registers, where the RTL clears it from {wanted['source']}")
        raise Refusal(f"{register}: the clear net {net} comes from {source}{' inverted' if inverted else ''}, another "
                      f"reset's tree than the RTL's {wanted['source']}")

    def clear_net(self, register, wanted, point):
        """The net that clears the registers beside a register in its unit and reset domain, as the RTL gives it."""
        candidates = wanted["candidates"]
        parts = register.split(".")
        for depth in range(len(parts) - 1, 0, -1):
            prefix = ".".join(parts[:depth]) + "."
            beside = [c for c in candidates if (cone.register_name(c[0]) or "").startswith(prefix)]
            if beside:
                instance, pin, net = min(beside, key=lambda c: distance(self.centres.get(c[0], (INFINITE, 0)), point))
                self.check_clear(register, wanted, net)
                return net, instance
        raise Refusal(f"{register}: no register of unit {parts[0]} is cleared as the RTL clears it "
                      f"({wanted['source']})")

    def clock_net(self, register, source, inverted, point):
        leaves = self.clock_leaves()
        nets = leaves.get((source, inverted), [])
        if not nets:
            raise Refusal(f"{register}: no leaf of the clock tree comes from {source}, the RTL's clock")
        net, gap = self.nearest_net(nets, point)
        traced = self.clock_source(net)
        if traced != (source, inverted):
            raise Refusal(f"{register}: the clock net {net} comes from {traced[0]}, another clock's tree than the "
                          f"RTL's {source}")
        return net, gap

    def clock_leaves(self):
        if not hasattr(self, "_leaves"):
            leaves = {}
            seen = set()
            for instance, (master, pins) in self.netlist.cells.items():
                cell = self.library[master]
                if cell.register is None or cone.is_spare(instance) or not pins.get("CLK") or pins["CLK"] in seen \
                        or pins["CLK"] not in self.netlist.drivers:
                    continue
                seen.add(pins["CLK"])
                leaves.setdefault(self.clock_source(pins["CLK"]), []).append(pins["CLK"])
            self._leaves = leaves
        return self._leaves

    def chain_clock(self, source):
        if source.startswith("port:"):
            return source[5:]
        gate = source[5:]
        traced, _ = self.clock_source(self.netlist.cells[gate][1]["CLK"])
        return traced[5:]

    def join_chain(self, register, spare, clock, source):
        """Puts a new flop into the nearest chain of its clock, after the nearest flop that is not a chain's last.

        Flops on the new flop's own clock branch come first, since a flop behind another clock gate shifts into it
        with the gates' skew against its hold.
        """
        point = spare["centre"]
        best = None
        for chain, members in self.chains.items():
            for index, (member_clock, instance) in enumerate(members[:-1]):
                if member_clock != clock or instance not in self.centres:
                    continue
                clock_net = self.netlist.cells[instance][1].get("CLK") if instance in self.netlist.cells else None
                other_branch = clock_net is None or self.clock_source(clock_net) != source
                rank = (other_branch, distance(self.centres[instance], point))
                if best is None or rank < best[0]:
                    best = (rank, chain, index)
        if best is None:
            raise Refusal(f"{register}: no scan chain of clock {clock}")
        (_, gap), chain, index = best
        members = self.chains[chain]
        after, following = members[index][1], members[index + 1][1]
        scan_in = self.scan_pins.get(following, {}).get("SCD") or self.netlist.cells[following][1]["SCD"]
        enable = self.scan_pins.get(following, {}).get("SCE") or self.netlist.cells[following][1]["SCE"]
        q = self.register_net(register)
        self.connect(spare["name"], "SCD", scan_in)
        self.connect(spare["name"], "SCE", enable)
        self.connect(following, "SCD", q)
        self.scan_pins[spare["name"]] = {"SCD": scan_in, "SCE": enable}
        self.scan_pins[following] = {"SCD": q, "SCE": enable}
        members.insert(index + 1, (clock, spare["name"]))
        return chain, after, gap

    # The whole plan
    def plan(self):
        choice = self.place()
        self.scan_pins = {}
        gates = {gate["output"]: gate for gate in self.data["gates"]}
        for name, spare in sorted(choice.items(), key=lambda item: item[1]["name"]):
            cell = self.cells[name]
            if name.startswith("reg:"):
                continue
            gate = gates[name]
            out = f"eco_metal_{name}"
            self.new_nets.append(out)
            for pin, node in sorted(gate["inputs"].items()):
                if "tie" in node:
                    net = self.tie_net(spare, node["tie"], f"input {pin} of {spare['name']}")
                else:
                    net = self.net_of(node, spare["centre"])
                self.connect(spare["name"], pin, net)
            output_pin = next(iter(self.library[spare["master"]].outputs))
            self.connect(spare["name"], output_pin, out)
            self.used[spare["name"]] = [f"{gate['function']} of the change, driving {out}"]
        for register in self.data["new_registers"]:
            name = register["register"]
            spare = choice["reg:" + name]
            q = self.register_net(name)
            self.new_nets.append(q)
            d = register["d"]
            self.connect(spare["name"], "D", self.tie_net(spare, d["tie"], f"D of {name}") if "tie" in d
                         else self.net_of(d, spare["centre"]))
            self.connect(spare["name"], "Q", q)
            clock, gap = self.clock_net(name, register["clock"], register["clock_inverted"], spare["centre"])
            self.connect(spare["name"], "CLK", clock)
            if register["clear"].get("tie") == 1:
                clear = self.tie_net(spare, 1, f"clear of {name}, which the RTL does not clear")
                clear_text = f"no clear, RESET_B on {clear}"
            else:
                clear, beside = self.clear_net(name, register["clear"], spare["centre"])
                clear_text = f"clear {clear} from {register['clear']['source'][4:]}, as {cone.register_name(beside)}"
            self.connect(spare["name"], "RESET_B", clear)
            chain, after, chain_gap = self.join_chain(name, spare, self.chain_clock(register["clock"]),
                                                      (register["clock"], register["clock_inverted"]))
            self.used[spare["name"]] = [f"register {name}, Q {q}, clock {clock} ({gap:.0f} um), {clear_text}, "
                                        f"scan chain {chain} after {after}"]
        for entry in self.data["changed"]:
            instance = entry["instance"]
            point = self.centres.get(instance, (0, 0))
            if entry["kind"] == "clear":
                register = entry["endpoint"].split(":", 1)[1]
                net, _ = self.clear_net(register, entry["clear"], point)
            else:
                net = self.net_of(entry["root"], point)
            if entry["kind"] == "port":
                self.connections.append((None, entry["pin"], net))
            else:
                self.connect(instance, entry["pin"], net)
            self.notes.append(f"{entry['endpoint']} now on {net}")
        return self

    def write(self, plan_path, used_path, chains_path, source):
        new_flops = [spare["name"] for name, spare in self.choice.items() if name.startswith("reg:")]
        lines = [f"# Generated by scripts/eco_metal_plan.py from {source}; each connection moves a pin onto a net",
                 "set eco_new_nets {" + " ".join(sorted(set(self.new_nets))) + "}",
                 "set eco_new_flops {" + " ".join(sorted(new_flops)) + "}",
                 "set eco_connections {"]
        for instance, pin, net in self.connections:
            lines.append(f"  {{{{{instance or ''}}} {{{pin}}} {{{net}}}}}")
        lines.append("}")
        Path(plan_path).write_text("\n".join(lines) + "\n")
        rows = [f"{name}\t{'; '.join(texts)}" for name, texts in sorted(self.used.items())]
        Path(used_path).write_text("\n".join(rows) + "\n")
        write_chains(chains_path, self.chains)


def main():
    parser = argparse.ArgumentParser(description="Maps the gates and registers of a changed cone onto the nearest "
                                                 "free spares, and plans their clock, clear, scan and signal nets.")
    parser.add_argument("--cone", required=True, help="cone of the change (scripts/eco_metal_cone.py)")
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files")
    parser.add_argument("--spares", required=True, help="spare list of the layout")
    parser.add_argument("--chains", required=True, help="scan chain list of the layout")
    parser.add_argument("--reach", type=float, default=300.0, help="farthest spare from a cell's aim, in um")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--used", required=True, help="list of the used spares to write")
    parser.add_argument("--chains-out", required=True, help="scan chain list to write")
    args = parser.parse_args()
    try:
        data = json.loads(Path(args.cone).read_text())
        text = Path(args.netlist).read_text()
        wanted = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
        library = cone.read_liberty(args.liberty, wanted)
        netlist = cone.read_netlist(args.netlist, library)
        centres = read_placement(args.def_file, read_sizes(args.lef))
        planner = Planner(data, netlist, library, centres, read_spares(args.spares), read_chains(args.chains),
                          args.reach)
        free = sum(spare["free"] for spare in planner.spares)
        print(f"eco_metal_plan: {len(planner.spares)} spares in {len(planner.groups)} groups, {free} free")
        planner.plan()
    except Refusal as refusal:
        print(f"eco_metal_plan: REFUSED: {refusal}")
        return 3
    except (OSError, ValueError, KeyError, cone.EcoError) as error:
        print(f"eco_metal_plan: {error}")
        return 1
    for name, spare in sorted(planner.choice.items(), key=lambda item: item[1]["name"]):
        print(f"eco_metal_plan: {spare['name']} takes {name}, {distance(spare['centre'], planner.aim[name]):.0f} um "
              f"from its aim")
    for name, texts in sorted(planner.used.items()):
        print(f"eco_metal_plan: {name}: {'; '.join(texts)}")
    for note in planner.notes:
        print(f"eco_metal_plan: {note}")

    # Tell how far each changed register lies from the nearest group's centre
    centres = {group: (sum(s["centre"][0] for s in members) / len(members),
                       sum(s["centre"][1] for s in members) / len(members))
               for group, members in planner.groups.items()}
    for entry in data["changed"]:
        if entry["instance"] in planner.centres:
            point = planner.centres[entry["instance"]]
            group = min(centres, key=lambda g: distance(centres[g], point))
            print(f"eco_metal_plan: {entry['instance']} lies {distance(centres[group], point):.0f} um from the centre of "
                  f"group {group}, the nearest")
    planner.write(args.plan, args.used, args.chains_out, args.cone)
    print(f"eco_metal_plan: {len(planner.connections)} connections, {len(planner.used)} spares used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
