#!/usr/bin/env python3
# Long simulation across the propagation range

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import acq_model as model

BENCH = ROOT / "tb" / "acq_range_tb.sv"
CASE = ROOT / "tests" / "cases" / "flip"
RECORD = re.compile(r"^RECORD strobe (\d+) start (\d+) epoch (\d+) elapsed (\d+) "
                    r"beat0 ([0-9a-f]{16}) beat1 ([0-9a-f]{16})$")
BENCH_ERROR = re.compile(r"range: ERROR (.*)$")
WRAPPED_ERROR = re.compile(r"^(?:record \d+|extra record [0-9a-f]{16} [0-9a-f]{16}) at dt (\d+)\b")
WRAP = 1 << 32

# Cases and what each one shows
CASES = {
    "base": "strobes from dt 2^22 to 2^24 + 2^20, once a sample across 2^24, with clk stopped between them",
    "running": "clk running across 2^24, then a strobe in the wrapped window at dt 2^32 + 1000",
    "stopped": "clk stopped from the first strobe to dt 2^24 + 2^20, then a strobe in the wrapped window at "
               "dt 2^32 + 2^24 - 2^20",
}
GROUPS = {"base": ["base"], "expiry": ["running", "stopped"], "all": ["base", "running", "stopped"]}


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


def show_dt(elapsed):
    return f"2^32 + {elapsed - WRAP}" if elapsed >= WRAP else str(elapsed)


def show_beats(beats):
    return [f"{beat0:016x} {beat1:016x}" for beat0, beat1 in beats]


def status_of(beats):
    return (beats[0][0] >> 52) & 0xF


def read_strobes(lines):
    """Groups the bench's reseed records by strobe, as (start, epoch, elapsed, beats)."""
    errors = []
    strobes = {}
    for line in lines:
        match = RECORD.match(line)
        if match:
            strobe, start, epoch, elapsed = (int(match.group(index)) for index in (1, 2, 3, 4))
            beats = (int(match.group(5), 16), int(match.group(6), 16))
            if strobes.setdefault(strobe, (start, epoch, elapsed, []))[:3] != (start, epoch, elapsed):
                errors.append(f"strobe {strobe}: records of more than one epoch")
            if (elapsed - (epoch - start)) & model.MASK32:
                errors.append(f"strobe {strobe}: elapsed count {elapsed} does not end in epoch {epoch}")
            strobes[strobe][3].append(beats)
    return strobes, errors


def expected_records(peaks, start, epoch, elapsed):
    """Returns the records of a strobe by the release 1.1 rule: peaks whose snapshot started 2^24 samples
    or more before the epoch, counted over the whole run, give the single RANGE record."""
    records = model.propagate(peaks, start, epoch)
    if elapsed >= model.PROPAGATION_LIMIT and records[0]["status"] == model.RSD_OK:
        return [{"slot": 15, "status": model.RSD_RANGE, "epoch": epoch & model.MASK32}]
    return records


def check_records(lines, case="base"):
    """Compares the bench's reseed records with the model, strobe by strobe."""
    strobes, errors = read_strobes(lines)
    if not strobes:
        return ["no reseed record in the log"], 0, 0

    # Compare every strobe's records with the model's
    ranges = set()
    for start, epoch, elapsed, seen in strobes.values():
        expected = [model.reseed_beats(record)
                    for record in expected_records(case_peaks(start), start, epoch, elapsed)]
        if seen != expected:
            errors.append(f"dt {show_dt(elapsed)}: seen {show_beats(seen)}, model {show_beats(expected)}")
        ranges.add((elapsed, status_of(seen)))

    # Require both sides of the limit, or RANGE past 2^24 and in the wrapped window
    if case == "base":
        if (model.PROPAGATION_LIMIT - 1, model.RSD_OK) not in ranges:
            errors.append("no OK record at dt 2^24 - 1")
        if (model.PROPAGATION_LIMIT, model.RSD_RANGE) not in ranges:
            errors.append("no RANGE record at dt 2^24")
    else:
        if not any(model.PROPAGATION_LIMIT <= elapsed < WRAP and status == model.RSD_RANGE
                   for elapsed, status in ranges):
            errors.append("no RANGE record between dt 2^24 and 2^32")
        if not any(WRAP <= elapsed < WRAP + model.PROPAGATION_LIMIT for elapsed, _ in ranges):
            errors.append("no strobe in the wrapped window from dt 2^32")
    return errors, len(strobes), sum(len(strobe[3]) for strobe in strobes.values())


def check_erratum(lines, case):
    """Checks that the release 1.0 RTL fails a case in the known way: every strobe in the wrapped window gives
    the OK records of propagation over the count modulo 2^32, and every other strobe follows the rule."""
    strobes, errors = read_strobes(lines)
    wrapped = 0
    for strobe, (start, epoch, elapsed, seen) in sorted(strobes.items()):
        peaks = case_peaks(start)
        rule = [model.reseed_beats(record) for record in expected_records(peaks, start, epoch, elapsed)]
        if WRAP <= elapsed < WRAP + model.PROPAGATION_LIMIT:
            wrapped += 1
            modular = [model.reseed_beats(record) for record in model.propagate(peaks, start, epoch)]
            if seen == modular and seen != rule and status_of(seen) == model.RSD_OK:
                print(f"range_sim: erratum seen: {case} strobe {strobe} at dt {show_dt(elapsed)} gave {len(seen)} "
                      f"OK records, propagated over {(epoch - start) & model.MASK32} samples", flush=True)
            else:
                errors.append(f"strobe {strobe} at dt {show_dt(elapsed)}: seen {show_beats(seen)}, "
                              f"1.0 propagation {show_beats(modular)}")
        elif seen != rule:
            errors.append(f"strobe {strobe} at dt {show_dt(elapsed)}: seen {show_beats(seen)}, model {show_beats(rule)}")
    if not wrapped:
        errors.append("no strobe in the wrapped window from dt 2^32")

    # Accept only the bench's errors that the wrapped window explains
    for line in lines:
        match = BENCH_ERROR.search(line)
        if not match:
            continue
        message = match.group(1)
        dt = WRAPPED_ERROR.match(message)
        if dt and WRAP <= int(dt.group(1)) < WRAP + model.PROPAGATION_LIMIT:
            continue
        if message == "no RANGE record was seen in the wrapped window from dt 2^32":
            continue
        errors.append(f"bench error outside the wrapped window: {message}")
    return errors


def copy_sources(args, out):
    """Copies the design's sources into the work folder and returns their paths. Every case of a run then
    simulates the same sources, even when the patched copy is rebuilt during the run."""
    design = json.loads((ROOT / args.design).read_text())
    sources = []
    for name in design["files"]:
        copy = out / "src" / Path(name).name
        if copy in sources:
            raise ValueError(f"two sources named {copy.name}")
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, copy)
        sources.append(copy)
    return [str(source) for source in sources]


def simulate(args, out, name, plusargs, sources):
    """Runs the bench, shows its progress lines as they come, and returns its verdict and lines."""
    out.mkdir(parents=True, exist_ok=True)
    files = out / f"{name}.f"
    entries = [*sources, *args.model, *[f"-v {library}" for library in args.library], str(Path(args.bench).resolve())]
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


def report(errors, strobes, records, what):
    for error in errors[:10]:
        print(f"range_sim: {what}: {error}")
    print(f"range_sim: {what}: {strobes} strobes, {records} records against the model, "
          f"{len(errors)} differ or are missing")
    return not errors


def selftest(args, out):
    """The bench must fail when it expects RANGE one sample late, and the model check on a RANGE record
    turned into OK."""
    verdict, lines = simulate(args, out, "selftest", ["+range_shift=1"], copy_sources(args, out))
    if verdict != "fail":
        print(f"range_sim: selftest FAILED, the bench with the limit one sample late gave {verdict}")
        return 1
    errors, strobes, records = check_records(lines)
    if not report(errors, strobes, records, "selftest records"):
        print("range_sim: selftest FAILED, the model check refused genuine records")
        return 1

    # Turn the first RANGE record's status into OK
    changed = []
    done = False
    for line in lines:
        match = RECORD.match(line)
        if match and not done and int(match.group(5)[2], 16) == model.RSD_RANGE:
            line = line.replace(f"beat0 {match.group(5)}", f"beat0 {match.group(5)[:2]}0{match.group(5)[3:]}")
            done = True
        changed.append(line)
    errors, strobes, records = check_records(changed)
    report(errors, strobes, records, "selftest with a changed RANGE record")
    if not done or not errors:
        print("range_sim: selftest FAILED, the model check passed a RANGE record changed to OK")
        return 1
    print("range_sim: selftest passed, the bench and the model check both failed on the broken range")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Simulates strobes across the propagation range and checks "
                                                 "their records against the model.")
    parser.add_argument("--design", default="design.json", help="design description, whose RTL is simulated")
    parser.add_argument("--bench", default=str(BENCH), help="range bench of the revision under test")
    parser.add_argument("--model", action="append", default=[], help="macro models (repeatable)")
    parser.add_argument("--library", action="append", default=[], help="cell model libraries (repeatable)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="simulator command, given the top and a file list")
    parser.add_argument("--cases", default="all",
                        help=f"comma-separated cases ({', '.join(CASES)}) or groups ({', '.join(GROUPS)})")
    parser.add_argument("--erratum", action="store_true",
                        help="expect the release 1.0 failure: OK records in the wrapped window")
    parser.add_argument("--selftest", action="store_true", help="break the range check, which must then fail")
    args = parser.parse_args()
    out = Path(args.out)

    cases = []
    for name in args.cases.split(","):
        for case in GROUPS.get(name, [name]):
            if case not in CASES:
                print(f"range_sim: unknown case {case}")
                return 2
            if case not in cases:
                cases.append(case)
    if args.erratum and "base" in cases:
        print("range_sim: the base case has no wrapped window, so it cannot show the erratum")
        return 2

    for path in [*args.model, *args.library, ROOT / args.design, BENCH, CASE / "peaks.hex"]:
        if not Path(path).is_file():
            print(f"range_sim: missing {path}")
            return 2
    if not args.model or not args.library:
        print("range_sim: give the macro models and the cell libraries")
        return 2

    if args.selftest:
        return selftest(args, out)

    # Run the cases one after another on one copy of the sources
    try:
        sources = copy_sources(args, out)
    except (OSError, ValueError, KeyError) as error:
        print(f"range_sim: cannot copy the sources of {args.design}: {error}")
        return 2
    print(f"range_sim: {len(sources)} sources of {args.design} copied into {out / 'src'}", flush=True)
    results = []
    for number, case in enumerate(cases, 1):
        print(f"range_sim: case {case} ({number} of {len(cases)}): {CASES[case]}", flush=True)
        began = time.time()
        verdict, lines = simulate(args, out, case, [f"+range_case={case}"], sources)
        seconds = time.time() - began
        if args.erratum:
            errors = check_erratum(lines, case)
            for error in errors[:10]:
                print(f"range_sim: {case}: {error}")
            if verdict == "fail" and not errors:
                results.append((case, True, f"erratum reproduced in {seconds:.0f} s"))
            else:
                results.append((case, False, f"bench {verdict}, {len(errors)} strobes or errors outside the "
                                             f"erratum, in {seconds:.0f} s"))
            continue
        errors, strobes, records = check_records(lines, case)
        matched = report(errors, strobes, records, f"{case} records")
        results.append((case, verdict == "pass" and matched,
                        f"bench {verdict}, {strobes} strobes, {records} records, {len(errors)} differ, "
                        f"in {seconds:.0f} s"))

    # Summary
    for case, passed, summary in results:
        print(f"range_sim: {case} {'passed' if passed else 'FAILED'}: {summary}")
    failed = [case for case, passed, _ in results if not passed]
    what = "the erratum" if args.erratum else "the range"
    if failed:
        print(f"range_sim: FAILED, {what} in {', '.join(failed)}")
        return 1
    print(f"range_sim: passed, {what} in {', '.join(cases)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
