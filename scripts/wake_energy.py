#!/usr/bin/env python3
"""Energy of one wake, from the power of its capture and search windows."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SNAP_SAMPLES = 16368
SAMPLE_PERIOD_NS = 244.379
CORE_CLOCK_HZ = 75e6
MIN_ANNOTATED = 0.99


class EnergyError(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise EnergyError(f"missing file {path}")
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        raise EnergyError(f"{path}: {error}") from None


def total_power(path):
    report = read_json(path)
    try:
        return {group: float(report[group]["total"]) for group in report}
    except (KeyError, TypeError, ValueError):
        raise EnergyError(f"{path}: no total power by group") from None


def instances_power(path):
    rows = read_json(path)
    try:
        return {row["name"]: float(row["total"]) for row in rows}
    except (KeyError, TypeError, ValueError):
        raise EnergyError(f"{path}: no total power by instance") from None


def annotation(path):
    """Annotated and unannotated pin counts, from the timer's activity report."""
    if not path.is_file():
        raise EnergyError(f"missing file {path}")
    counts = dict(re.findall(r"^(saif|unannotated)\s+(\d+)$", path.read_text(), flags=re.M))
    if "saif" not in counts or "unannotated" not in counts:
        raise EnergyError(f"{path}: no pin counts")
    annotated, missing = int(counts["saif"]), int(counts["unannotated"])
    if annotated + missing == 0 or annotated / (annotated + missing) < MIN_ANNOTATED:
        raise EnergyError(f"{path}: {annotated} pins have activity from the window and {missing} have none")
    return annotated, missing


def saif_window(path):
    """Length of the window in seconds and the sample clock's frequency over it, from the window's SAIF."""
    if not path.is_file():
        raise EnergyError(f"missing file {path}")
    text = path.read_text()
    scale = re.search(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    clock = re.search(r"^\s*\(smp_clk \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)", text, re.M)
    if not (scale and duration and clock):
        raise EnergyError(f"{path}: no timescale, duration or sample clock")
    unit = int(scale.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[scale.group(2)]
    seconds = int(duration.group(1)) * unit
    return seconds, int(clock.group(1)) / 2.0 / seconds


def window(prefix, limits):
    """Power of one window: the timer's total, the SRAM allowance, and the sample domain's share."""
    groups = total_power(Path(f"{prefix}.json"))
    if "Total" not in groups:
        raise EnergyError(f"{prefix}.json: no Total group")
    macros = instances_power(Path(f"{prefix}.macros.json"))
    sample = instances_power(Path(f"{prefix}.sample.json"))
    annotated, missing = annotation(Path(f"{prefix}.annotation.txt"))
    seconds, sample_hz = saif_window(Path(f"{prefix}.saif"))

    # Each SRAM counts the limits' allowance on top of what its Liberty view states
    table = Path(f"{prefix}.macros.tsv")
    if not table.is_file():
        raise EnergyError(f"missing file {table}")
    allowance = 0.0
    cells = dict(line.split("\t") for line in table.read_text().splitlines() if line)
    if set(cells) != set(macros) or not cells:
        raise EnergyError(f"{table}: the SRAMs differ from those of {prefix}.macros.json")
    for instance, cell in cells.items():
        if cell not in limits:
            raise EnergyError(f"the limits' [power.macro_mw] has no {cell}")
        allowance += float(limits[cell]) * 1e-3

    # Activity of the SRAM clock pins, which the clock gates of release 2.0 lower
    table = Path(f"{prefix}.macro_clocks.tsv")
    if not table.is_file():
        raise EnergyError(f"missing file {table}")
    clocks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        try:
            clocks[fields[0]] = {"toggles_per_s": float(fields[1]), "duty": float(fields[2]), "origin": fields[3]}
        except (IndexError, ValueError):
            raise EnergyError(f"{table}: cannot parse {line!r}") from None
    if len(clocks) != 2 * len(cells):
        raise EnergyError(f"{table}: {len(clocks)} clock pins for {len(cells)} SRAMs")

    return {
        "seconds": seconds,
        "sram_clock_pins": clocks,
        "sample_clock_hz": sample_hz,
        "timer_w": groups["Total"],
        "groups_w": groups,
        "macros_w": sum(macros.values()),
        "macro_allowance_w": allowance,
        "sample_domain_w": sum(sample.values()),
        "sample_domain_cells": len(sample),
        "pins_annotated": annotated,
        "pins_unannotated": missing,
    }


def wake_energy(capture_prefix, search_prefix, limits_file, period_ns):
    limits = tomllib.loads(Path(limits_file).read_text()).get("power", {}).get("macro_mw")
    if not isinstance(limits, dict):
        raise EnergyError(f"{limits_file}: no [power.macro_mw] table")
    capture = window(capture_prefix, limits)
    search = window(search_prefix, limits)

    # The timer takes the activity of every ungated clock pin from the constraints, so the sample clock tree
    # counts at the real sample rate in both windows; only the sample domain's data toggles faster in the
    # full-table run, whose samples come every 40 ns.
    real_hz = 1e9 / SAMPLE_PERIOD_NS
    if abs(capture["sample_clock_hz"] / real_hz - 1.0) > 0.001:
        raise EnergyError(f"the capture window clocks samples at {capture['sample_clock_hz'] / 1e6:.3f} MHz, "
                          f"not at {real_hz / 1e6:.3f} MHz")
    for part in (capture, search):
        part["power_w"] = part["timer_w"] + part["macro_allowance_w"]

    # A wake: the capture of the snapshot at the sample rate, then a search of the full table at 75 MHz
    capture["wake_seconds"] = SNAP_SAMPLES * SAMPLE_PERIOD_NS * 1e-9
    cycles = round(search["seconds"] * 1e9 / period_ns)
    search["cycles"] = cycles
    search["wake_seconds"] = cycles / CORE_CLOCK_HZ
    for part in (capture, search):
        part["energy_j"] = part["power_w"] * part["wake_seconds"]
    return {"capture": capture, "search": search,
            "energy_j": capture["energy_j"] + search["energy_j"],
            "seconds": capture["wake_seconds"] + search["wake_seconds"]}


def report(result):
    lines = [f"{'':28}{'capture':>12}{'search':>12}"]

    def row(label, key, scale, digits):
        values = "".join(f"{result[part][key] * scale:12.{digits}f}" for part in ("capture", "search"))
        lines.append(f"{label:28}{values}")

    row("window simulated (us)", "seconds", 1e6, 1)
    row("sample clock (MHz)", "sample_clock_hz", 1e-6, 3)
    for group in ("Clock", "Sequential", "Combinational", "Macro"):
        values = "".join(f"{result[part]['groups_w'][group] * 1e3:12.3f}" for part in ("capture", "search"))
        lines.append(f"{'  ' + group.lower() + ' (mW)':28}{values}")
    row("timer total (mW)", "timer_w", 1e3, 3)
    row("  of it SRAMs (mW)", "macros_w", 1e3, 3)
    row("  of it sample domain (mW)", "sample_domain_w", 1e3, 3)
    rates = []
    for part in ("capture", "search"):
        pins = result[part]["sram_clock_pins"].values()
        rates.append(sum(pin["toggles_per_s"] for pin in pins) / len(pins) / 2e6)
    lines.append(f"{'SRAM clock pin, mean (MHz)':28}" + "".join(f"{rate:12.3f}" for rate in rates))
    row("SRAM allowance (mW)", "macro_allowance_w", 1e3, 3)
    row("window power (mW)", "power_w", 1e3, 3)
    row("time in a wake (us)", "wake_seconds", 1e6, 1)
    row("energy (uJ)", "energy_j", 1e6, 2)
    lines.append(f"wake: {result['seconds'] * 1e6:.1f} us, {result['energy_j'] * 1e6:.2f} uJ "
                 f"({result['search']['cycles']} search cycles at 75 MHz)")
    return "\n".join(lines)


def one_window(prefix, limits_file):
    limits = tomllib.loads(Path(limits_file).read_text()).get("power", {}).get("macro_mw")
    if not isinstance(limits, dict):
        raise EnergyError(f"{limits_file}: no [power.macro_mw] table")
    part = window(prefix, limits)
    power = part["timer_w"] + part["macro_allowance_w"]
    return (f"{prefix}: {part['seconds'] * 1e6:.1f} us, timer {part['timer_w'] * 1e3:.3f} mW "
            f"(SRAMs {part['macros_w'] * 1e3:.3f} mW), SRAM allowance {part['macro_allowance_w'] * 1e3:.1f} mW, "
            f"power {power * 1e3:.3f} mW, energy {power * part['seconds'] * 1e9:.1f} nJ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", help="prefix of one window's power files, printed alone")
    parser.add_argument("--capture", help="prefix of the capture window's power files")
    parser.add_argument("--search", help="prefix of the search window's power files")
    parser.add_argument("--limits", default="signoff/acq.limits.toml")
    parser.add_argument("--period-ns", type=float, default=13.333, help="clk period of the simulated runs")
    parser.add_argument("--out", help="JSON file to write; the table goes beside it as .txt")
    args = parser.parse_args()
    if args.window:
        try:
            print(one_window(args.window, args.limits))
        except (EnergyError, OSError, tomllib.TOMLDecodeError) as error:
            print(f"wake_energy: FAIL: {error}")
            return 1
        return 0
    if not (args.capture and args.search and args.out):
        parser.error("--capture, --search and --out are needed without --window")
    try:
        result = wake_energy(args.capture, args.search, args.limits, args.period_ns)
    except (EnergyError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"wake_energy: FAIL: {error}")
        return 1
    text = report(result)
    out = Path(args.out)
    out.write_text(json.dumps(result, indent=2) + "\n")
    out.with_suffix(".txt").write_text(text + "\n")
    print(text)
    print(f"wake_energy: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
