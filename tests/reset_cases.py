#!/usr/bin/env python3
# Bench runs against a record of their outcomes

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_record(path):
    """Expected outcome of each run: None to pass, else the texts of its first failure and of later ones."""
    record = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 2 or fields[1] not in ("pass", "fail") or (fields[1] == "fail") != (len(fields) > 2):
            raise SystemExit(f"reset_cases: {path} line {number}: expected RUN pass, or RUN fail TEXT..., tab-separated")
        record[fields[0]] = None if fields[1] == "pass" else fields[2:]
    return record


def failures(lines):
    found = [line.split(": ERROR ", 1)[1] for line in lines if ": ERROR " in line]
    if not found:
        found = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("reset_cases: stopped")]
    return found or ["no BENCH line"]


def main():
    parser = argparse.ArgumentParser(description="Runs every bench run of a design and judges each against a record.")
    parser.add_argument("--design", required=True, help="design description with the bench and its runs")
    parser.add_argument("--model", action="append", default=[], help="macro models (repeatable)")
    parser.add_argument("--library", action="append", default=[], help="cell model libraries (repeatable)")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run that lacks it (repeatable)")
    parser.add_argument("--record", help="expected outcomes; without it every run must pass")
    parser.add_argument("--period", default="13.333", help="clk period in ns")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="simulator command, given a file list and plusargs")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads(Path(args.design).read_text())
    sources = [*design["files"], *design["bench"]["files"]]
    missing = [name for name in [*sources, *args.model, *args.library] if not (ROOT / name).is_file()]
    if missing:
        print(f"reset_cases: missing {' '.join(missing)}")
        return 2
    files = out / "files.f"
    files.write_text("\n".join([*sources, *args.model, *[f"-v {library}" for library in args.library]]) + "\n")
    record = read_record(args.record) if args.record else {}

    differ = 0
    runs = design["bench"]["plusargs"]
    for plusargs in runs:
        words = plusargs.split()
        words += [extra for extra in args.plusarg if extra not in words]
        name = ",".join(word.lstrip("+") for word in words)
        log = out / f"{name}.log"
        command = shlex.split(args.simulator) + [str(files), *words, f"+period_ns={args.period}"]
        start = time.monotonic()
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
                handle.write(f"\nreset_cases: stopped after {args.timeout} s\n")
        seconds = time.monotonic() - start
        lines = log.read_text().splitlines()
        passed = status == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        run = words[0].lstrip("+").split("=", 1)[-1]
        expected = record.get(run)
        if passed:
            print(f"reset_cases: {run} passed in {seconds:.1f} s")
            wrong = [] if expected is None else ["it passed"]
        else:
            seen = failures(lines)
            print(f"reset_cases: {run} failed in {seconds:.1f} s, {len(seen)} failure{'s' if len(seen) > 1 else ''}, first: {seen[0]}")
            if expected is None:
                wrong = ["it failed"]
            else:
                wrong = [] if expected[0] in seen[0] else [f"its first failure lacks: {expected[0]}"]
                wrong += [f"no failure with: {text}" for text in expected[1:] if not any(text in line for line in seen)]
        for reason in wrong:
            print(f"reset_cases: {run} is not as expected, {reason} ({log})")
        differ += bool(wrong)

    unknown = sorted(set(record) - {plusargs.split()[0].split("=", 1)[-1] for plusargs in runs})
    for run in unknown:
        differ += 1
        print(f"reset_cases: the record names run {run}, which {args.design} does not have")
    if differ:
        print(f"reset_cases: {differ} of {len(runs)} runs not as expected")
        return 1
    print(f"reset_cases: all {len(runs)} runs as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
