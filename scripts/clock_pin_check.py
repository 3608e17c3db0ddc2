#!/usr/bin/env python3
# SRAM clock pin check

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "acq_pkg.sv"
BENCH = ROOT / "tb" / "acq_tb.sv"
MONITOR = ROOT / "tb" / "lp" / "acq_clock_pin_monitor.sv"
FAULTS = ROOT / "tests" / "faults"
TEST = "workload"

MACROS = ["u_snap0", "u_snap1", "u_snap2", "u_snap3", "u_res", "u_hyp", "u_state"]
PORTS = [f"{macro}.port{port}" for macro in MACROS for port in (0, 1)]
FIELDS = ["cycles", "selected", "edges", "missed", "extra", "unknown", "mismatches", "before_reset"]
PORT_LINE = re.compile(r"^CLOCK_PIN port=(\S+) " + " ".join(f"{field}=(\\d+)" for field in FIELDS) + r"$")
SUMMARY_LINE = re.compile(r"^CLOCK_PIN_SUMMARY ports=(\d+) mismatches=(\d+)$")
WRONG_CYCLE_LINE = re.compile(r"^clock_pins: (\S+) mismatch in the cycle from\s+([0-9.]+) ns: (?:not )?selected,")
BENCH_ERROR_LINE = re.compile(r"^\[\s*([0-9.]+) ns\] \S+: ERROR ")

# Faults of the selftest, each with the ports that must show edges in the wrong cycles
SELFTEST = [
    ("sram_gate_open.py", ["u_res.port0"]),
    ("sram_gates_swapped.py", ["u_res.port0", "u_state.port0"]),
]

PASSED = 0
MISMATCH = 1
BROKEN = 2


def simulate(netlist, models, libraries, out, simulator, period, timeout):
    """Runs the bench on the netlist; returns the simulator's status, or None after a time-out, and the log."""
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    entries = [str(netlist), *map(str, models), *[f"-v {library}" for library in libraries],
               str(PACKAGE), str(BENCH), str(MONITOR)]
    files.write_text("\n".join(entries) + "\n")
    command = shlex.split(simulator) + ["--top", "acq_tb", "-f", str(files), f"+test={TEST}", f"+period_ns={period}"]
    log = out / "run.log"
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    print(f"clock_pin_check: simulating the {TEST} run on {netlist}, time-out {timeout} s")
    start = time.monotonic()

    # Run in a session of its own, so that a time-out ends the simulator's children too
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    print(f"clock_pin_check: simulation ended after {time.monotonic() - start:.0f} s ({log})")
    return status, log.read_text(errors="replace").splitlines()


def judge(status, lines):
    """Reads the monitor's report; returns the verdict, the ports' counts and the reasons."""
    reasons = []
    counts = {}
    summary = None
    for line in lines:
        match = PORT_LINE.match(line)
        if match:
            name = match.group(1)
            if name in counts:
                reasons.append(f"port {name} reported twice")
            counts[name] = dict(zip(FIELDS, map(int, match.groups()[1:])))
        elif line.startswith("CLOCK_PIN port="):
            reasons.append(f"unreadable line '{line}'")
        match = SUMMARY_LINE.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))

    # Completeness of the report
    complete = True
    if status is None:
        reasons.append("the simulation timed out")
        complete = False
    elif status != 0:
        reasons.append(f"the simulator ended with status {status}")
        complete = False
    missing = [port for port in PORTS if port not in counts]
    unknown = sorted(set(counts) - set(PORTS))
    if missing:
        reasons.append(f"no count for {', '.join(missing)}")
        complete = False
    if unknown:
        reasons.append(f"counts for unknown ports {', '.join(unknown)}")
        complete = False
    if summary is None:
        reasons.append("no summary line")
        complete = False
    if complete:
        cycles = {values["cycles"] for values in counts.values()}
        total = sum(values["mismatches"] for values in counts.values())
        if len(cycles) != 1 or 0 in cycles:
            reasons.append(f"the ports counted different or no core cycles ({sorted(cycles)})")
            complete = False
        if summary != (len(PORTS), total):
            reasons.append(f"the summary ({summary[0]} ports, {summary[1]} mismatches) disagrees with the ports")
            complete = False
        for port, values in counts.items():
            if values["missed"] + values["extra"] + values["unknown"] != values["mismatches"]:
                reasons.append(f"the mismatches of {port} do not add up")
                complete = False

    # Bench verdict
    bench_passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    if not bench_passed:
        verdict = next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS line")
        reasons.append(f"the bench did not pass ({verdict})")

    mismatched = [port for port in PORTS if port in counts and counts[port]["mismatches"]]
    if complete and mismatched:
        return MISMATCH, counts, reasons, mismatched
    if complete and bench_passed:
        return PASSED, counts, reasons, mismatched
    return BROKEN, counts, reasons, mismatched


def print_table(counts):
    print(f"{'port':<15}" + "".join(f"{field:>12}" for field in FIELDS) + "  result")
    for port in PORTS:
        if port not in counts:
            print(f"{port:<15}{'missing':>12}")
            continue
        values = counts[port]
        result = "ok" if values["mismatches"] == 0 else "MISMATCH"
        print(f"{port:<15}" + "".join(f"{values[field]:>12}" for field in FIELDS) + f"  {result}")


def first_times(lines):
    """Returns the time of each port's first edge in a wrong cycle and that of the bench's first error."""
    wrong = {}
    error = None
    for line in lines:
        match = WRONG_CYCLE_LINE.match(line)
        if match:
            wrong.setdefault(match.group(1), float(match.group(2)))
        match = BENCH_ERROR_LINE.match(line)
        if match and error is None:
            error = float(match.group(1))
    return wrong, error


def check(netlist, models, libraries, out, simulator, period, timeout):
    status, lines = simulate(netlist, models, libraries, out, simulator, period, timeout)
    for line in lines:
        if line.startswith("clock_pins:") or line.startswith("BENCH "):
            print(f"  {line}")
    verdict, counts, reasons, mismatched = judge(status, lines)
    print_table(counts)
    for reason in reasons:
        print(f"clock_pin_check: {reason}")
    if verdict == MISMATCH:
        print(f"clock_pin_check: FAILED, clock edges and selects differ at {len(mismatched)} "
              f"{'port' if len(mismatched) == 1 else 'ports'}: {', '.join(mismatched)}")
    elif verdict == BROKEN:
        print("clock_pin_check: FAILED, the run could not be judged")
    else:
        before = max(values["before_reset"] for values in counts.values())
        print(f"clock_pin_check: passed, every one of {len(PORTS)} ports has exactly one clock edge in each "
              "cycle that selects it and none in any other"
              + (f", after {before} cycles with unknown selects before the logic's reset acted" if before else ""))
    return verdict, counts, mismatched, lines


def selftest(netlist, models, libraries, out, simulator, period, timeout):
    failures = 0
    for script, ports in SELFTEST:
        name = Path(script).stem
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        copy = folder / "netlist.v"
        shutil.copyfile(netlist, copy)

        # Damage the copy
        print(f"clock_pin_check: selftest {name}")
        result = subprocess.run([sys.executable, str(FAULTS / script), str(copy)], cwd=ROOT)
        if result.returncode != 0:
            print(f"clock_pin_check: selftest {name} FAILED, the fault script ended with status {result.returncode}")
            failures += 1
            continue

        # Run the check, which must report the damaged ports
        verdict, counts, mismatched, lines = check(copy, models, libraries, folder, simulator, period, timeout)
        wrong_cycles = [port for port in ports
                        if port in counts and counts[port]["missed"] + counts[port]["extra"] > 0]

        # A fault that also breaks the bench must show at the ports before the bench's first error
        bench_passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        first_wrong, first_error = first_times(lines)
        late = [port for port in ports
                if first_error is None or first_wrong.get(port, float("inf")) >= first_error]
        if verdict != MISMATCH:
            print(f"clock_pin_check: selftest {name} FAILED, the check gave no port mismatch")
            failures += 1
        elif wrong_cycles != ports:
            print(f"clock_pin_check: selftest {name} FAILED, {', '.join(ports)} expected among the ports with edges "
                  f"in wrong cycles, found {', '.join(wrong_cycles) or 'none'}")
            failures += 1
        elif not bench_passed and late:
            print(f"clock_pin_check: selftest {name} FAILED, the bench failed and {', '.join(late)} showed no edge "
                  "in a wrong cycle before its first error")
            failures += 1
        else:
            print(f"clock_pin_check: selftest {name} passed, the check failed on {', '.join(ports)}"
                  + ("" if bench_passed else f", from {min(first_wrong[port] for port in ports)} ns, before the "
                     f"bench's first error at {first_error} ns"))
    if failures:
        print(f"clock_pin_check: selftest FAILED, {failures} of {len(SELFTEST)} faults not caught as port mismatches")
        return 1
    print(f"clock_pin_check: selftest passed, all {len(SELFTEST)} faults caught as port mismatches")
    return 0


def main():
    global BENCH
    parser = argparse.ArgumentParser(description="Counts the rising edges at every SRAM clock pin of a netlist in "
                                                 "the workload run and compares them with the port's selects.")
    parser.add_argument("--netlist", required=True, help="netlist to check")
    parser.add_argument("--model", action="append", default=[], help="macro models (repeatable)")
    parser.add_argument("--library", action="append", default=[], help="cell model libraries (repeatable)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="simulator command, given the top, a file list and plusargs")
    parser.add_argument("--period-ns", default="13.333", help="period of clk")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation may take")
    parser.add_argument("--selftest", action="store_true", help="expect each planted fault to fail as a port mismatch")
    parser.add_argument("--bench", default=str(BENCH), help="sign-off bench of the revision under check")
    args = parser.parse_args()
    BENCH = Path(args.bench).resolve()

    for path in [args.netlist, *args.model, *args.library, PACKAGE, BENCH, MONITOR]:
        if not Path(path).is_file():
            print(f"clock_pin_check: FAILED, missing {path}")
            return BROKEN
    netlist = Path(args.netlist).resolve()
    models = [Path(model).resolve() for model in args.model]
    libraries = [Path(library).resolve() for library in args.library]
    out = Path(args.out).resolve()

    if args.selftest:
        return selftest(netlist, models, libraries, out, args.simulator, args.period_ns, args.timeout)
    verdict, _, _, _ = check(netlist, models, libraries, out, args.simulator, args.period_ns, args.timeout)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
