#!/usr/bin/env python3
# Four-state check of the outputs after reset

import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xcheck_tb.sv"
BAD_CASE = ROOT / "tests" / "cases" / "xcheck_bad"


def run(sources, models, libraries, out, simulator, name):
    out.mkdir(parents=True, exist_ok=True)
    files = out / f"{name}.f"
    entries = [*map(str, sources), *map(str, models), *[f"-v {library}" for library in libraries], str(BENCH)]
    files.write_text("\n".join(entries) + "\n")
    log = out / f"{name}.log"
    print(f"xcheck_sim: simulating {name} ({len(sources)} design files)")
    command = shlex.split(simulator) + ["--top", "xcheck_tb", "-f", str(files)]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("xcheck:") or line.startswith("XCHECK"):
            print(f"  {line}")
    passed = any(line.startswith("XCHECK PASS") for line in lines)
    failed = any(line.startswith("XCHECK FAIL") for line in lines)
    if failed:
        print(f"xcheck_sim: {name} FAILED ({log})")
        return 1
    if result.returncode != 0 or not passed:
        print(f"xcheck_sim: {name} did not finish, status {result.returncode} ({log})")
        return 2
    print(f"xcheck_sim: {name} passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks that no control output is unknown after reset.")
    parser.add_argument("--design", help="design description, whose RTL files are simulated")
    parser.add_argument("--netlist", help="netlist to simulate in place of the RTL")
    parser.add_argument("--model", action="append", default=[], help="macro models (repeatable)")
    parser.add_argument("--library", action="append", default=[], help="cell model libraries (repeatable)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="simulator command, given the top and a file list")
    parser.add_argument("--selftest", action="store_true", help="expect a failure on tests/cases/xcheck_bad")
    args = parser.parse_args()
    out = Path(args.out)

    for path in [*args.model, *args.library]:
        if not Path(path).is_file():
            print(f"xcheck_sim: missing {path}")
            return 2

    if args.selftest:
        status = run([BAD_CASE / "acq.v"], [], args.library, out, args.simulator, "selftest")
        if status == 1:
            print("xcheck_sim: selftest passed, the bad case failed")
            return 0
        print(f"xcheck_sim: selftest FAILED, the bad case gave status {status}")
        return 1

    if args.netlist:
        if not Path(args.netlist).is_file():
            print(f"xcheck_sim: missing {args.netlist}")
            return 2
        return run([Path(args.netlist)], args.model, args.library, out, args.simulator, "netlist")
    if args.design:
        design = json.loads(Path(args.design).read_text())
        sources = [ROOT / name for name in design["files"]]
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            print(f"xcheck_sim: missing {' '.join(missing)}")
            return 2
        return run(sources, args.model, args.library, out, args.simulator, "rtl")
    parser.error("give --design, --netlist or --selftest")


if __name__ == "__main__":
    sys.exit(main())
