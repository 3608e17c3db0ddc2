#!/usr/bin/env python3
# Four-state run of registers made unknown by a reset

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import reset_exceptions  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HARNESS = "reset_xinject"
DUT = "acq_tb.dut"

# Reset source and clock of each domain in the RTL
RTL_SOURCES = {"core": ("u_core_reset.staged", "clk"), "sample": ("u_sample_reset.released", "smp_clk")}
CLOCKS = {"core": "clk", "sample": "smp_clk"}

INJECT_LINE = re.compile(r"^reset_xinject: (\w+) reset (\d+), capture edge at ([0-9.]+) ns: (\d+) of (\d+) "
                         r"registers unknown$")
SUMMARY_LINE = re.compile(r"^reset_xinject: (\d+) capture edges, (\d+) port checks, (\d+) unknown ports, "
                          r"(\d+) of (\d+) registers unknown at the end$")
BENCH_LINE = re.compile(r"^\[\s*([0-9.]+) ns\] \w+: (.*)$")

# Bench notes that show what the run reads back after a reset
CASE_NOTE = re.compile(r"^case \w+: H (\d+), window \d+ to \d+, (\d+) slots$")
SEARCH_NOTE = re.compile(r"^search of (\d+) hypotheses took \d+ cycles$")
DUMP_NOTE = re.compile(r"^dump of (\d+) entries checked against the model$")
STROBE_NOTE = re.compile(r"^strobe \d+: (\d+) RESEED records checked")
TABLE_NOTE = re.compile(r"^hypothesis (\d+), write cut at offset \d+: ")
SLOT_NOTE = re.compile(r"^slot (\d+), write cut at offset \d+: ")


def read_registers(paths):
    """Domain and register instance of the final netlist, one pair a line, from each list in turn."""
    registers = []
    seen = set()
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2 or fields[0] not in CLOCKS or not re.fullmatch(r"[\w.\[\]$]+", fields[1]):
                raise ValueError(f"{path} line {number}: expected a domain (core or sample) and a register, "
                                 f"not '{text}'")
            if fields[1] not in seen:
                seen.add(fields[1])
                registers.append((fields[0], fields[1]))
    return registers


def rtl_target(name):
    """The RTL variable of a netlist register and its bit: u_prop.entry[0][102]$_DFFE_PP_ is entry[0], bit 102."""
    base = name.split("$", 1)[0]
    scope, _, variable = base.rpartition(".")
    indexes = re.findall(r"\[(\d+)\]", variable)
    word = re.match(r"\w+", variable).group(0)
    prefix = f"{scope}." if scope else ""
    if not indexes:
        return prefix + word, None
    unpacked = "".join(f"[{index}]" for index in indexes[:-1])
    return prefix + word + unpacked, int(indexes[-1])


def escaped(name):
    return f"\\{name} "


def rtl_reference(name):
    target, bit = rtl_target(name)
    return f"{DUT}.{target}" + ("" if bit is None else f"[{bit}]")


def gate_reference(name, pin):
    return f"{DUT}.{escaped(name)}.{pin}"


def netlist_registers(netlist_path, liberty, sram_liberty, registers):
    """The reset source of each domain and the clear pins of each register in the netlist."""
    cells = reset_exceptions.read_liberty(liberty)
    for path in sram_liberty:
        cells.update(reset_exceptions.read_liberty(path, sram=True))
    netlist = reset_exceptions.Netlist(netlist_path, cells)
    sources = {domain.name: netlist.find_register(domain.source) for domain in reset_exceptions.DOMAINS}
    clears = {}
    for _, name in registers:
        if name not in netlist.instances:
            raise ValueError(f"{name} is not in {netlist_path}")
        cell = netlist.cell_of(name)
        if not cell.sequential or "CLK" not in cell.inputs:
            raise ValueError(f"{name} ({netlist.instances[name][0]}) is no register clocked at CLK")
        clears[name] = [(pin, cell.asynchronous[pin]) for pin in reset_exceptions.live_clears(netlist, name)]
    return sources, clears


def harness(registers, level, sources=None, clears=None):
    """A second top that makes the registers unknown at each reset's capture edge and checks the ports."""
    count = len(registers)
    lines = [
        "// Registers made unknown at each reset's capture edge",
        "`timescale 1ns/1ps",
        "",
        f"module {HARNESS};",
        "",
        *(["  logic [1023:0] value;"] if level == "rtl" else []),
        "  int edges = 0;",
        "  int checks = 0;",
        "  int faults = 0;",
        "  int unknown_at_end = 0;",
        "  bit armed = 1'b0;",
        "",
    ]
    for domain in CLOCKS:
        members = [(index, name) for index, (owner, name) in enumerate(registers) if owner == domain]
        if not members:
            continue
        clock = f"{DUT}.{CLOCKS[domain]}"
        if level == "rtl":
            source = f"{DUT}.{RTL_SOURCES[domain][0]}"
        else:
            source = gate_reference(sources[domain], "Q")
        lines += [
            f"  // Make the {domain} domain's registers unknown right after the capture edge, the first {CLOCKS[domain]}",
            "  // edge after the reset's source falls",
            f"  int resets_{domain} = 0;",
            f"  int unknown_{domain} = 0;",
        ]
        if level == "netlist":
            lines.append(f"  bit [{count - 1}:0] held_{domain};")
        lines += [
            "",
            f"  always @(negedge {source}) begin",
            f"    @(posedge {clock});",
            "    #0.01;",
            f"    resets_{domain}++;",
        ]
        if level == "rtl":
            targets = {}
            for _, name in members:
                target, bit = rtl_target(name)
                if bit is not None and bit >= 1024:
                    raise ValueError(f"bit {bit} of {target} lies beyond the harness's 1024-bit copy")
                targets.setdefault(target, []).append(bit)

            # A released variable keeps the forced value until the logic next assigns it
            for target, bits in targets.items():
                if bits == [None]:
                    lines.append(f"    force {DUT}.{target} = 1'bx;")
                else:
                    lines.append(f"    value = {DUT}.{target};")
                    lines += [f"    value[{bit}] = 1'bx;" for bit in bits]
                    lines.append(f"    force {DUT}.{target} = value;")
                lines.append(f"    release {DUT}.{target};")
            references = [rtl_reference(name) for _, name in members]
        else:
            # Force the flop's state net, which its clock gate may not clock at the capture edge, until the flop takes
            # its next value
            for index, name in members:
                lines.append(f"    force {gate_reference(name, 'buf_Q')} = 1'bx;")
                lines.append(f"    held_{domain}[{index}] = 1'b1;")
            references = [gate_reference(name, "Q") for _, name in members]

            # Let the forced values reach the flops' outputs before they are counted
            lines.append("    #0.001;")
        lines.append(f"    unknown_{domain} = 0;")
        lines += [f"    unknown_{domain} += $isunknown({reference});" for reference in references]
        lines += [
            "    edges++;",
            f"    $display(\"reset_xinject: {domain} reset %0d, capture edge at %0.3f ns: %0d of {len(members)} "
            f"registers unknown\", resets_{domain}, $realtime, unknown_{domain});",
            "  end",
            "",
        ]
        if level == "netlist":
            lines += [f"  // Release each flop of the {domain} domain after its next clock edge or clear", ""]
            for index, name in members:
                events = [f"posedge {gate_reference(name, 'CLK')}"]
                events += [f"{'posedge' if active else 'negedge'} {gate_reference(name, pin)}"
                           for pin, active in clears[name]]
                lines += [
                    f"  always @({' or '.join(events)})",
                    f"    if (held_{domain}[{index}]) begin",
                    "      #0.01;",
                    f"      release {gate_reference(name, 'buf_Q')};",
                    f"      held_{domain}[{index}] = 1'b0;",
                    "    end",
                ]
            lines.append("")
    references = [rtl_reference(name) if level == "rtl" else gate_reference(name, "Q") for _, name in registers]
    lines += [
        "  // Check the ports half a cycle after each edge once the first core reset has acted",
        "  // The scan outputs show the chains' last flops, which hold no functional value.",
        f"  always @(posedge {DUT}.clk)",
        f"    if ({DUT}.rst_n === 1'b0)",
        "      armed <= 1'b1;",
        "",
        f"  always @(negedge {DUT}.clk)",
        "    if (armed) begin",
        "      checks++;",
        f"      if ($isunknown({{{DUT}.hyp_ready, {DUT}.rsd_valid, {DUT}.tk_wake_ack}})) begin",
        "        faults++;",
        "        if (faults <= 20)",
        "          $display(\"reset_xinject: ERROR at %0.3f ns, hyp_ready %b, rsd_valid %b, tk_wake_ack %b\", $realtime,",
        f"                   {DUT}.hyp_ready, {DUT}.rsd_valid, {DUT}.tk_wake_ack);",
        "      end",
        f"      if ({DUT}.rsd_valid === 1'b1 && $isunknown({{{DUT}.rsd_data, {DUT}.rsd_last}})) begin",
        "        faults++;",
        "        if (faults <= 20)",
        "          $display(\"reset_xinject: ERROR at %0.3f ns, record beat %h, rsd_last %b\", $realtime,",
        f"                   {DUT}.rsd_data, {DUT}.rsd_last);",
        "      end",
        "    end",
        "",
        "  // Count the registers still unknown at the end, which no write reached after the last capture edge",
        "  final begin",
        *[f"    unknown_at_end += $isunknown({reference});" for reference in references],
        "    $display(\"reset_xinject: %0d capture edges, %0d port checks, %0d unknown ports, %0d of "
        f"{count} registers unknown at the end\", edges, checks, faults, unknown_at_end);",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def simulate(command, log, timeout):
    """Runs the simulator in a process group of its own; returns its status, or None after a time-out."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def coverage(lines):
    """What the bench reads back between each core capture edge and the next: one entry per edge."""
    case = None
    edges = []
    for line in lines:
        match = INJECT_LINE.match(line)
        if match and match.group(1) == "core":
            edges.append({"reset": int(match.group(2)), "time": float(match.group(3)), "search": 0, "dump": 0,
                          "strobe": 0, "table": set(), "slots": set()})
            continue
        match = BENCH_LINE.match(line)
        if not match:
            continue
        note = match.group(2)
        found = CASE_NOTE.match(note)
        if found:
            case = (int(found.group(1)), int(found.group(2)))
        if not edges:
            continue
        edge = edges[-1]
        for key, pattern in (("search", SEARCH_NOTE), ("dump", DUMP_NOTE), ("strobe", STROBE_NOTE)):
            found = pattern.match(note)
            if found:
                edge[key] = max(edge[key], int(found.group(1)))
        found = TABLE_NOTE.match(note)
        if found:
            edge["table"].add(int(found.group(1)))
        found = SLOT_NOTE.match(note)
        if found:
            edge["slots"].add(int(found.group(1)))
    return case, edges


def covered(edge, case):
    """Whether the reads after a capture edge are a full search, a dump, a strobe and a read-back of both tables."""
    hyps, slots = case
    return edge["search"] == hyps and edge["dump"] == hyps and edge["strobe"] == slots \
        and bool(edge["table"]) and bool(edge["slots"])


def describe(edge, case):
    parts = []
    if edge["search"]:
        parts.append(f"a search of {edge['search']} of {case[0]} hypotheses")
    if edge["dump"]:
        parts.append(f"a dump of {edge['dump']} results against the model")
    if edge["strobe"]:
        parts.append(f"a strobe with {edge['strobe']} RESEED records for {case[1]} slots")
    if edge["table"] or edge["slots"]:
        parts.append(f"the read-back of {len(edge['table'])} cut hypothesis words "
                     f"({' '.join(map(str, sorted(edge['table'])))}) and {len(edge['slots'])} cut slot words "
                     f"({' '.join(map(str, sorted(edge['slots'])))})")
    return ", ".join(parts) if parts else "no search, dump, strobe or table read-back"


def judge(status, lines, registers):
    """Reasons the run fails, the injections, the summary and the coverage after the capture edges."""
    totals = {domain: sum(owner == domain for owner, _ in registers) for domain in CLOCKS}
    reasons = []
    injections = []
    summary = None
    for line in lines:
        match = INJECT_LINE.match(line)
        if match:
            domain, number, when, unknown, total = match.groups()
            injections.append((domain, int(number), float(when), int(unknown), int(total)))
        elif line.startswith("reset_xinject: ") and " reset " in line and "capture edge" in line:
            reasons.append(f"unreadable line '{line}'")
        match = SUMMARY_LINE.match(line)
        if match:
            summary = tuple(int(value) for value in match.groups())
    if status is None:
        reasons.append("the simulation timed out")
    elif status != 0:
        reasons.append(f"the simulator ended with status {status}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        verdict = next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS line")
        reasons.append(f"the bench did not pass ({verdict})")
    errors = [line for line in lines if ": ERROR " in line and not line.startswith("reset_xinject:")]
    if errors:
        reasons.append(f"the bench reported {len(errors)} errors, the first: {errors[0]}")
    if summary is None:
        reasons.append("no summary line from the harness")
    else:
        edges, checks, faults, _, _ = summary
        if faults:
            reasons.append(f"{faults} port checks found unknown values")
        if checks == 0:
            reasons.append("no port was checked")
        if edges != len(injections):
            reasons.append(f"the harness counted {edges} capture edges but reported {len(injections)}")

    # Every register of a domain must be unknown at each of its capture edges
    for domain, total in totals.items():
        seen = [item for item in injections if item[0] == domain]
        if total and not seen:
            reasons.append(f"no {domain} capture edge was injected")
        for _, number, when, unknown, listed in seen:
            if listed != total or unknown != total:
                reasons.append(f"at {domain} reset {number} ({when:.3f} ns) {unknown} of {total} registers were "
                               "unknown")
                break

    # One core capture edge must be followed by the whole read-back before the next
    case, edges = coverage(lines)
    if case is None:
        reasons.append("the bench named no case with its hypotheses and slots")
    elif not any(covered(edge, case) for edge in edges):
        reasons.append("no core capture edge is followed by a full search, a dump, a strobe and the read-back of "
                       "both tables before the next")
    return reasons, injections, summary, case, edges


def main():
    parser = argparse.ArgumentParser(description="Runs the core reset bench with registers made unknown at each "
                                                 "reset's capture edge, on the RTL or on the final netlist.")
    parser.add_argument("--design", required=True, help="design description of the bench folder")
    parser.add_argument("--registers", action="append", required=True, help="list of domains and registers "
                                                                            "(repeatable)")
    parser.add_argument("--netlist", help="final netlist; without it the RTL runs")
    parser.add_argument("--liberty", help="Liberty view of the cells, for the netlist's flops")
    parser.add_argument("--sram-liberty", action="append", default=[], help="Liberty view of an SRAM (repeatable)")
    parser.add_argument("--model", action="append", default=[], help="macro models (repeatable)")
    parser.add_argument("--library", action="append", default=[], help="cell model libraries (repeatable)")
    parser.add_argument("--test", default="core_reset", help="bench run")
    parser.add_argument("--period", default="13.333", help="clk period in ns")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the run")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="simulator command, given the tops, a file list and plusargs")
    parser.add_argument("--expect-failure", action="store_true", help="selftest: the run must fail on the ports")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("verdict.txt", "injected.txt", "coverage.tsv"):
        (out / name).unlink(missing_ok=True)

    # Sources of the bench folder
    level = "netlist" if args.netlist else "rtl"
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]["files"]
    design_files = [args.netlist] if args.netlist else design["files"]
    package = [name for name in design["files"] if name.endswith("acq_pkg.sv")] if args.netlist else []
    missing = [name for name in [*design_files, *package, *bench, *args.model, *args.library]
               if not (ROOT / name).is_file()]
    if missing:
        print(f"reset_xinject: FAILED, missing {' '.join(missing)}")
        return 2
    if args.netlist and not args.liberty:
        print("reset_xinject: FAILED, a netlist run needs --liberty")
        return 2

    # Generate the harness and the file list
    try:
        registers = read_registers(args.registers)
        if not registers:
            raise ValueError("no register to make unknown")
        sources = clears = None
        if args.netlist:
            sources, clears = netlist_registers(args.netlist, args.liberty, args.sram_liberty, registers)
        text = harness(registers, level, sources, clears)
    except (ValueError, reset_exceptions.Broken, reset_exceptions.Refused) as reason:
        print(f"reset_xinject: FAILED, {reason}")
        return 2
    harness_file = out / f"{HARNESS}.sv"
    harness_file.write_text(text)
    files = out / "files.f"
    files.write_text("\n".join([*design_files, *args.model, *[f"-v {library}" for library in args.library],
                                *package, *bench, str(harness_file)]) + "\n")
    command = shlex.split(args.simulator) + ["--top", "acq_tb", "--top", HARNESS, "-f", str(files),
                                             f"+test={args.test}", f"+period_ns={args.period}"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    groups = ", ".join(f"{sum(owner == domain for owner, _ in registers)} in the {domain} domain"
                       for domain in CLOCKS if any(owner == domain for owner, _ in registers))
    print(f"reset_xinject: {level}, {len(registers)} registers ({groups}) made unknown at each capture edge "
          f"in the {args.test} run, time-out {args.timeout} s")

    # Run and judge
    start = time.monotonic()
    log = out / "run.log"
    status = simulate(command, log, args.timeout)
    lines = log.read_text(errors="replace").splitlines()
    print(f"reset_xinject: simulation ended after {time.monotonic() - start:.0f} s ({log})")
    reasons, injections, summary, case, edges = judge(status, lines, registers)
    shown = [line for line in lines if line.startswith("reset_xinject: ERROR") or line.startswith("BENCH ")]
    for line in shown[:12]:
        print(f"  {line}")
    for domain in CLOCKS:
        group = [item for item in injections if item[0] == domain]
        if group:
            print(f"reset_xinject: {len(group)} {domain} capture edges from {group[0][2]:.3f} ns to "
                  f"{group[-1][2]:.3f} ns, {min(item[3] for item in group)} to {max(item[3] for item in group)} "
                  f"of {group[0][4]} registers unknown at each")
    if summary:
        print(f"reset_xinject: {summary[1]} port checks, {summary[2]} unknown; {summary[3]} of {summary[4]} registers "
              "still unknown at the end")

    # Write what each capture edge is followed by
    if case:
        with open(out / "coverage.tsv", "w") as handle:
            handle.write("reset\ttime_ns\tsearch\tdump\tstrobe\ttable_words\tslot_words\tfull\n")
            for edge in edges:
                handle.write(f"{edge['reset']}\t{edge['time']:.3f}\t{edge['search']}\t{edge['dump']}\t{edge['strobe']}"
                             f"\t{' '.join(map(str, sorted(edge['table'])))}\t"
                             f"{' '.join(map(str, sorted(edge['slots'])))}\t{'yes' if covered(edge, case) else 'no'}\n")
        full = [edge for edge in edges if covered(edge, case)]
        for edge in full:
            print(f"reset_xinject: core reset {edge['reset']} of {len(edges)} ({edge['time']:.3f} ns) is followed by "
                  f"{describe(edge, case)}")
        print(f"reset_xinject: {len(full)} of {len(edges)} core capture edges are followed by the whole read-back "
              f"({out / 'coverage.tsv'})")

    if args.expect_failure:
        expected = [reason for reason in reasons if reason.startswith("the bench") or "port checks" in reason]
        allowed = [reason for reason in reasons if "the simulator ended" in reason or "no core capture edge" in reason]
        other = [reason for reason in reasons if reason not in expected and reason not in allowed]
        for reason in reasons:
            print(f"reset_xinject: {reason}")
        if expected and not other:
            print(f"reset_xinject: selftest passed, the {level} run failed on the bench or the ports")
            return 0
        print(f"reset_xinject: selftest FAILED, the {level} run "
              + ("passed" if not reasons else "failed for other reasons"))
        return 1

    if reasons:
        for reason in reasons:
            print(f"reset_xinject: FAILED, {reason}")
        return 1
    (out / "injected.txt").write_text("".join(f"{name}\n" for _, name in registers))
    (out / "verdict.txt").write_text(f"passed {level} {args.test} {len(registers)} registers "
                                     f"{len(injections)} capture edges\n")
    print(f"reset_xinject: passed on the {level}, {len(registers)} registers unknown at {len(injections)} capture edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
