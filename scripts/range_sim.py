#!/usr/bin/env python3
# Long simulation across the propagation range

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import acq_model as model

BENCH = ROOT / "tb" / "acq_range_tb.sv"
CASE = ROOT / "tests" / "cases" / "flip"
RECORD = re.compile(r"^RECORD strobe (\d+) start (\d+) epoch (\d+) beat0 ([0-9a-f]{16}) beat1 ([0-9a-f]{16})$")


def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def case_peaks(start):
    """Returns the model's twelve peaks for the snapshot that starts at the given count."""
    meta = read_hex(CASE / "meta.hex")
    fields = read_hex(CASE / "peaks.hex")
    variant = start - meta[1]
    if not 0 <= variant < meta[2]:
        raise ValueError(f"start count {start} lies outside the case's window")
    peaks = []
    for slot in range(model.SLOTS):
        valid, prn_index, code_phase, code_rate, frequency, theta = fields[(variant * model.SLOTS + slot) * 6:][:6]
        peaks.append({"prn_index": prn_index, "code_phase": code_phase, "code_rate": code_rate,
                      "frequency": frequency, "theta": theta} if valid else None)
    return peaks


def check_records(lines):
    """Compares the bench's reseed records with the model's propagation, strobe by strobe."""
    errors = []
    strobes = {}
    for line in lines:
        match = RECORD.match(line)
        if match:
            strobe, start, epoch = (int(match.group(index)) for index in (1, 2, 3))
            beats = (int(match.group(4), 16), int(match.group(5), 16))
            if strobes.setdefault(strobe, (start, epoch, []))[:2] != (start, epoch):
                errors.append(f"strobe {strobe}: records of more than one epoch")
            strobes[strobe][2].append(beats)
    if not strobes:
        return ["no reseed record in the log"], 0

    # Compare every strobe's records with the model's
    ranges = set()
    for start, epoch, seen in strobes.values():
        delta = (epoch - start) & model.MASK32
        expected = [model.reseed_beats(record) for record in model.propagate(case_peaks(start), start, epoch)]
        if seen != expected:
            errors.append(f"dt {delta}: seen {[f'{a:016x} {b:016x}' for a, b in seen]}, "
                          f"model {[f'{a:016x} {b:016x}' for a, b in expected]}")
        ranges.add((delta, (seen[0][0] >> 52) & 0xF))

    # Require both sides of the limit
    if (model.PROPAGATION_LIMIT - 1, model.RSD_OK) not in ranges:
        errors.append("no OK record at dt 2^24 - 1")
    if (model.PROPAGATION_LIMIT, model.RSD_RANGE) not in ranges:
        errors.append("no RANGE record at dt 2^24")
    return errors, len(strobes)


def simulate(args, out, name, plusargs):
    """Runs the bench, shows its progress lines as they come, and returns its verdict and lines."""
    design = json.loads((ROOT / args.design).read_text())
    out.mkdir(parents=True, exist_ok=True)
    files = out / f"{name}.f"
    entries = [*design["files"], *args.model, *[f"-v {library}" for library in args.library], str(BENCH)]
    files.write_text("\n".join(entries) + "\n")
    log = out / f"{name}.log"
    command = shlex.split(args.simulator) + ["--top", "acq_range_tb", "-f", str(files), *plusargs]
    print(f"range_sim: simulating {name} {' '.join(plusargs)}", flush=True)
    began = time.time()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=ROOT, text=True)
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if "range:" in line or line.startswith("BENCH"):
                print(f"  {line}", flush=True)
        status = process.wait()
    seconds = time.time() - began
    print(f"range_sim: {name} took {seconds:.0f} s ({log})", flush=True)
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail", lines
    if status != 0 or "BENCH PASS" not in lines:
        print(f"range_sim: {name} did not finish, status {status}")
        return "broken", lines
    return "pass", lines


def report(errors, strobes, what):
    for error in errors[:10]:
        print(f"range_sim: {what}: {error}")
    print(f"range_sim: {what}: {strobes} strobes against the model, {len(errors)} differ or are missing")
    return not errors


def selftest(args, out):
    """The bench must fail when it expects RANGE one sample late, and the model check on a RANGE record
    turned into OK."""
    verdict, lines = simulate(args, out, "selftest", ["+range_shift=1"])
    if verdict != "fail":
        print(f"range_sim: selftest FAILED, the bench with the limit one sample late gave {verdict}")
        return 1
    errors, strobes = check_records(lines)
    if not report(errors, strobes, "selftest records"):
        print("range_sim: selftest FAILED, the model check refused genuine records")
        return 1

    # Turn the first RANGE record's status into OK
    changed = []
    done = False
    for line in lines:
        match = RECORD.match(line)
        if match and not done and int(match.group(4)[2], 16) == model.RSD_RANGE:
            line = line.replace(f"beat0 {match.group(4)}", f"beat0 {match.group(4)[:2]}0{match.group(4)[3:]}")
            done = True
        changed.append(line)
    errors, strobes = check_records(changed)
    report(errors, strobes, "selftest with a changed RANGE record")
    if not done or not errors:
        print("range_sim: selftest FAILED, the model check passed a RANGE record changed to OK")
        return 1
    print("range_sim: selftest passed, the bench and the model check both failed on the broken range")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Simulates strobes across the propagation range and checks "
                                                 "their records against the model.")
    parser.add_argument("--design", default="design.json", help="design description, whose RTL is simulated")
    parser.add_argument("--model", action="append", default=[], help="macro models (repeatable)")
    parser.add_argument("--library", action="append", default=[], help="cell model libraries (repeatable)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="simulator command, given the top and a file list")
    parser.add_argument("--selftest", action="store_true", help="break the range check, which must then fail")
    args = parser.parse_args()
    out = Path(args.out)

    for path in [*args.model, *args.library, ROOT / args.design, BENCH, CASE / "peaks.hex"]:
        if not Path(path).is_file():
            print(f"range_sim: missing {path}")
            return 2
    if not args.model or not args.library:
        print("range_sim: give the macro models and the cell libraries")
        return 2

    if args.selftest:
        return selftest(args, out)
    verdict, lines = simulate(args, out, "range", [])
    errors, strobes = check_records(lines)
    matched = report(errors, strobes, "records")
    if verdict == "pass" and matched:
        print("range_sim: passed")
        return 0
    print(f"range_sim: FAILED, bench {verdict}, model check {'passed' if matched else 'failed'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
