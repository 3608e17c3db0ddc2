#!/usr/bin/env python3
# Fan-in cones of an ECO's new registers

import argparse
import re
import sys
from pathlib import Path

# Output pins of the kit's cells and of the SRAMs
OUTPUT_PINS = re.compile(r"^(X|Y|Q|Q_N|GCLK|HI|LO|COUT|SUM|dout[01]\[\d+\])$")
REGISTER = re.compile(r"__(s?dfrtp|s?dfstp|s?dfxtp|s?dfbbp|s?dfrbp|dfsbp|dfxbp|edfxtp|sedfxtp)_")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Returns the instances (name: master, pins) and the assignments (net: net) of a flat netlist."""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:] if ");" in text else text
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(pins)})
    assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
    if not instances:
        raise ValueError(f"{path}: no instance read")
    return instances, assigns


def base_name(instance):
    """Strips the synthesis suffix of a register's instance name: u_prop.expired$_DFFE_PP0P_ is u_prop.expired."""
    return instance.split("$", 1)[0]


def tcl_word(text):
    return "{" + text + "}"


def extract(netlist, reference, registers, prefix, changed=(), resets=(), reset_source=None):
    instances, assigns = read_netlist(netlist)
    kept, _ = read_netlist(reference)
    kept_registers = {base_name(name) for name, (master, _) in kept.items() if REGISTER.search(master)}

    # Drivers of each net, and the enables of the clock gates that the layout keeps
    drivers = {}
    gate_enables = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if OUTPUT_PINS.match(pin):
                drivers[net] = (name, pin)
        if CLOCK_GATE.search(master) and name in kept:
            gate_enables.setdefault(pins["GATE"], name)

    # Registers asked for, by their RTL names
    targets = {}
    for register in registers:
        found = [name for name, (master, _) in instances.items()
                 if REGISTER.search(master) and base_name(name) == register]
        if len(found) != 1:
            raise ValueError(f"register {register}: {len(found)} instances in {netlist}")
        targets[register] = found[0]
        if register in kept_registers and register not in changed:
            raise ValueError(f"register {register} is already in {reference}")
        if register in changed and register not in kept_registers:
            raise ValueError(f"register {register} is not in {reference}, so its cone cannot replace one")

    # Walk each D pin back to registers, ports and kept clock gates
    cells = {}
    leaves = {}
    order = []

    # A reset that a kept register also takes is a leaf, so the cones read the layout's own reset tree
    for register in resets:
        found = [name for name, (master, pins) in instances.items()
                 if REGISTER.search(master) and base_name(name) == register and "RESET_B" in pins]
        if len(found) != 1 or register not in kept_registers:
            raise ValueError(f"register {register}: no single kept register with a reset in {netlist}")
        net = instances[found[0]][1]["RESET_B"]
        while net in assigns:
            net = assigns[net]
        leaves[net] = ("register", register, "RESET_B")
    for register, name in targets.items():
        stack = [instances[name][1]["D"]]
        while stack:
            net = stack.pop()
            while net in assigns:
                net = assigns[net]
            if net in leaves or net in cells:
                continue
            if re.fullmatch(r"1'[bh][01]", net):
                leaves[net] = ("constant", net[-1], "")
                continue
            if net not in drivers:
                leaves[net] = ("port", net, "")
                continue
            inst, pin = drivers[net]
            master, pins = instances[inst]
            if REGISTER.search(master):
                owner = base_name(inst)
                if owner not in kept_registers and owner not in targets:
                    raise ValueError(f"{net} comes from register {inst}, which neither the layout nor the ECO has")
                leaves[net] = ("register", owner, pin)
                continue
            if CLOCK_GATE.search(master) or "sram" in master:
                raise ValueError(f"{net} comes from {inst} ({master}), which a cone may not cross")
            # A kept clock gate's enable is the same function in the layout, so the cone stops there
            if net in gate_enables:
                leaves[net] = ("gate", gate_enables[net], "GATE")
                continue
            # A copy of the reset's test-mode mux is the reset itself, or its complement, so the cone takes it
            # from the reset leaf through a buffer or an inverter
            if reset_source and resets and re.search(r"__mux2i?_", master) \
                    and base_name(drivers.get(pins.get("A0"), ("",))[0]) == reset_source:
                kind = "inv_2" if "mux2i" in master else "buf_2"
                leaf = next(net for net, leaf in leaves.items() if leaf[2] == "RESET_B")
                out = "Y" if kind == "inv_2" else "X"
                cells[net] = (inst, f"sky130_fd_sc_hd__{kind}", {"A": leaf, out: net})
                order.append(net)
                continue
            cells[net] = (inst, master, pins)
            order.append(net)
            stack.extend(value for key, value in pins.items() if not OUTPUT_PINS.match(key))

    # Name the copies and their nets
    lines = ["# Generated by scripts/eco_cones.py from the resynthesized netlist; do not edit"]
    lines.append(f"# {len(cells)} cells, {len(leaves)} leaf nets, {len(targets)} registers")
    net_names = {}
    for index, net in enumerate(sorted(cells, key=lambda n: order.index(n))):
        net_names[net] = f"{prefix}_net_{index}"
    for register, name in targets.items():
        master, pins = instances[name]
        kind = "eco_changed" if register in changed else "eco_registers"
        lines.append(f"lappend {kind} [list {tcl_word(register)} {tcl_word(name)} {master} "
                     f"{tcl_word(leaf_or_net(pins['D'], assigns, net_names))}]")
    for net, (kind, owner, pin) in sorted(leaves.items()):
        lines.append(f"lappend eco_leaves [list {tcl_word(net)} {kind} {tcl_word(owner)} {tcl_word(pin)}]")
    for index, net in enumerate(sorted(cells, key=lambda n: order.index(n))):
        inst, master, pins = cells[net]
        # An output that only cells outside the cones read stays open
        connections = " ".join(f"{pin} {tcl_word(net_names.get(value, '') if OUTPUT_PINS.match(pin) else leaf_or_net(value, assigns, net_names))}"
                               for pin, value in sorted(pins.items()))
        lines.append(f"lappend eco_cells [list {prefix}_{index} {master} [list {connections}]]")
    return lines, len(cells), len(leaves)


def leaf_or_net(net, assigns, net_names):
    """Gives a copied net its new name; a leaf keeps its name in the resynthesized netlist."""
    while net in assigns:
        net = assigns[net]
    return net_names.get(net, net)


def main():
    parser = argparse.ArgumentParser(description="Writes the fan-in cones of new registers, from a resynthesized "
                                                 "netlist, as Tcl lists for the ECO script.")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--reference", required=True, help="netlist of the layout that the ECO changes")
    parser.add_argument("--register", action="append", default=[], help="new register, by its RTL name")
    parser.add_argument("--changed", action="append", default=[],
                        help="register of the layout whose next state the patch changes, by its RTL name")
    parser.add_argument("--reset-of", action="append", default=[],
                        help="kept register whose reset net the cones read as a leaf, by its RTL name")
    parser.add_argument("--reset-source", help="register whose test-mode mux gives the reset of --reset-of")
    parser.add_argument("--prefix", default="eco", help="prefix of the new cells' and nets' names")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()
    try:
        if not args.register and not args.changed:
            raise ValueError("give at least one --register or --changed")
        lines, cells, leaves = extract(args.netlist, args.reference, args.register + args.changed, args.prefix,
                                       args.changed, args.reset_of, args.reset_source)
    except (OSError, ValueError) as error:
        print(f"eco_cones: {error}")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: {cells} cells and {leaves} leaf nets for {len(args.register) + len(args.changed)} registers "
          f"in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
