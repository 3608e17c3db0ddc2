#!/usr/bin/env python3
# Sign-off verdict and misses

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Prints a sign-off run's verdict and every item that did not pass.")
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--accept", default="PASS", help="verdicts that count as a pass, separated by commas")
    args = parser.parse_args()

    path = Path(args.report)
    if not path.is_file():
        print(f"verdict: {path} is missing, so the run did not finish")
        return 2
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        checks = report["checks"]
    except (ValueError, KeyError) as error:
        print(f"verdict: cannot read {path}: {error}")
        return 2

    # List each check and item that did not pass
    print(f"verdict: {report.get('name', '?')} {verdict}")
    for name, check in checks.items():
        status = check.get("status", "?")
        if status == "pass":
            continue
        print(f"verdict:   {name}: {status}")
        for item in check.get("items", []):
            if item.get("status") != "pass":
                print(f"verdict:     {item.get('name')}: {item.get('status')}  {item.get('text', '')[:160]}")
    if report.get("not_run"):
        print(f"verdict: not run: {', '.join(report['not_run'])}")
    return 0 if verdict in args.accept.split(",") else 1


if __name__ == "__main__":
    sys.exit(main())
