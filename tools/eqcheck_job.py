#!/usr/bin/env python3
# Equivalence job writer

import argparse
import os
import re
import shutil
import sys


def drop_output(text, port):
    # Turn the output into a plain wire, so that the chain ends stay connected but are not compared
    header = re.search(r"module\s+acq\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("eqcheck_job: no module acq header in the netlist")
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"eqcheck_job: port {port} not in the netlist's port list")
    kept = ", ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+(?:wire\s+)?\[\d+:\d+\])?\s+" + port + r"\s*;",
                          lambda m: "wire" + (m.group(1) or "") + " " + port + ";", text)
    if count != 1:
        sys.exit(f"eqcheck_job: found {count} declarations of output {port}")
    return text


def tie(text, instance, value):
    # Take a register out and drive its output net with a constant
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\((.*?)\);\s*$", re.M | re.S)
    found = pattern.search(text)
    if found is None:
        sys.exit(f"eqcheck_job: no instance {instance} in the netlist")
    output = re.search(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)", found.group(1))
    if output is None:
        sys.exit(f"eqcheck_job: instance {instance} has no Q output")
    net = output.group(1).strip()
    text = text[:found.start()] + f"\n  assign {net} = 1'b{value};\n" + text[found.end():]
    return text


def hold_open(text, instance):
    # Tie a clock gate's enable high, so that it passes every clock edge
    pattern = re.compile(r"^(\s*\w+\s+\\?" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.M | re.S)
    found = pattern.search(text)
    if found is None:
        sys.exit(f"eqcheck_job: no clock gate {instance} in the netlist")
    body, count = re.subn(r"\.GATE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".GATE(1'b1)", found.group(2))
    if count != 1:
        sys.exit(f"eqcheck_job: instance {instance} has no GATE input")
    return text[:found.start(2)] + body + text[found.end(2):]


def write_netlist_job(args):
    # Both netlists carry the chains, so scan ports stay and registers pair by name
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    print(f"eqcheck_job: copying {args.reference} and {args.netlist} into {inputs}")
    shutil.copyfile(args.reference, os.path.join(inputs, "ref.v"))
    with open(args.netlist) as source:
        netlist = source.read()
    for value, instances in ((0, args.tie_low), (1, args.tie_high)):
        for instance in instances:
            print(f"eqcheck_job: tying {instance} to {value} in the netlist copy")
            netlist = tie(netlist, instance, value)
    with open(os.path.join(inputs, "acq.v"), "w") as target:
        target.write(netlist)
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    lines = [
        "input_paths: ['in/ref.v', 'in/acq.v']",
        "verilog_design1_top: 'acq'",
        "verilog_design2_top: 'acq'",
        f"liberty_files: [{libs}]",
        "registers: paired",
        "clock: ['clk', 'smp_clk']",
        "control_rule: off",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.functional:
        lines.append("constants: {scan_en: 0}")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {os.path.join(folder, 'job.yaml')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--hints", default="")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--netlist-reference", action="store_true",
                        help="the reference is a netlist with the same scan chains: compare every port and register")
    parser.add_argument("--functional", action="store_true", help="hold scan_en at 0, in a netlist reference job")
    parser.add_argument("--tie-low", action="append", default=[],
                        help="register of the netlist to take out, its output held at 0 (repeatable)")
    parser.add_argument("--tie-high", action="append", default=[],
                        help="register of the netlist to take out, its output held at 1 (repeatable)")
    parser.add_argument("--reset-cycles", type=int, default=0,
                        help="compare from a reset held for this many clock cycles, as a latch in a clock gate needs")
    parser.add_argument("--hold-open", action="append", default=[],
                        help="clock gate of the netlist whose enable is tied high (repeatable)")
    args = parser.parse_args()
    if args.netlist_reference:
        return write_netlist_job(args)

    # Copy the inputs one folder below the real working folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    print(f"eqcheck_job: writing the netlist copy without scan_out into {inputs}")
    with open(args.netlist) as source:
        netlist = drop_output(source.read(), "scan_out")
    for instance in args.hold_open:
        print(f"eqcheck_job: holding clock gate {instance} open in the netlist copy")
        netlist = hold_open(netlist, instance)
    with open(os.path.join(inputs, "acq.v"), "w") as target:
        target.write(netlist)
    for suffix in ("", ".boxes"):
        shutil.copyfile(args.reference + suffix, os.path.join(inputs, "ref.v" + suffix))
    hints = []
    if args.hints:
        shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # Job
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/acq.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'acq'",
        "verilog_design2_top: 'acq'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'smp_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: [{', '.join(repr(h) for h in hints)}]",
    ] + ([
        "reset: {rst_n: 0, smp_rst_n: 0}",
        f"reset_cycles: {args.reset_cycles}",
        "settle_on: two_clocks",
    ] if args.reset_cycles else []) + [
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {os.path.join(folder, 'job.yaml')}")


if __name__ == "__main__":
    main()
