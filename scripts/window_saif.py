#!/usr/bin/env python3
"""Activity of one window, from the SAIF files of its traced parts."""

import argparse
import csv
import re
import sys
from pathlib import Path

NET_LINE = re.compile(r"(\s*)\((\S+) ((?:\((?:T0|T1|TZ|TX|TB|TC) \d+\) ?)+)\)$")
FIELD = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")
FIELDS = ("T0", "T1", "TZ", "TX", "TB", "TC")
FIXED_LINE = re.compile(r"\s*(\(SAIFILE|\(SAIFVERSION \"[^\"]*\"\)|\(DIRECTION \"[^\"]*\"\)|\(PROGRAM_NAME \"[^\"]*\"\)"
                        r"|\(DIVIDER \S \)|\(INSTANCE \S+|\(NET|\)|//.*|)$")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
TABLE_HEADER = ["window", "part", "parts", "open_ps", "close_ps", "from_ps", "to_ps"]


class SaifError(Exception):
    pass


def read_part(folder, window):
    """Traced span of one part, from its windows.tsv, and its SAIF lines."""
    table = folder / "windows.tsv"
    saif = folder / f"{window}.saif"
    for path in (table, saif):
        if not path.is_file():
            raise SaifError(f"missing file {path}")
    with table.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != TABLE_HEADER:
            raise SaifError(f"{table}: header is not {TABLE_HEADER}")
        rows = [row for row in reader if row and row[0] == window]
    if len(rows) != 1 or len(rows[0]) != len(TABLE_HEADER):
        raise SaifError(f"{table}: expected one row of window {window}")
    try:
        span = dict(zip(TABLE_HEADER[1:], (int(value) for value in rows[0][1:])))
    except ValueError:
        raise SaifError(f"{table}: cannot parse {rows[0]}") from None
    return span, saif.read_text().splitlines()


def parse(lines, path):
    """Split a SAIF file into its timescale, duration and nets, refusing any line it does not know."""
    timescale = duration = None
    skeleton, nets = [], []
    for number, line in enumerate(lines, 1):
        match = NET_LINE.fullmatch(line)
        if match:
            values = dict(FIELD.findall(match.group(3)))
            if set(values) != set(FIELDS):
                raise SaifError(f"{path}:{number}: net without all of {FIELDS}")
            nets.append((match.group(1), match.group(2), {key: int(value) for key, value in values.items()}))
            skeleton.append(None)
            continue
        match = re.fullmatch(r"\s*\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", line)
        if match:
            timescale = int(match.group(1)) * TIME_UNITS[match.group(2)]
            skeleton.append(line)
            continue
        match = re.fullmatch(r"\s*\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1))
            skeleton.append("DURATION")
            continue
        if not FIXED_LINE.fullmatch(line):
            raise SaifError(f"{path}:{number}: cannot parse {line!r}")
        skeleton.append(line)
    if timescale is None or duration is None or not nets:
        raise SaifError(f"{path}: no timescale, duration or nets")
    return timescale, skeleton, nets


def escape_instance(line):
    """Escape the brackets of an instance name, which the timer's netlist holds escaped."""
    match = re.fullmatch(r"(\s*\(INSTANCE )(\S+)", line)
    if not match:
        return line
    return match.group(1) + re.sub(r"(?<!\\)([\[\]])", r"\\\1", match.group(2))


def merge(folders, window, out):
    spans, parsed = [], []
    for folder in folders:
        span, lines = read_part(Path(folder), window)
        spans.append(span)
        parsed.append(parse(lines, Path(folder) / f"{window}.saif"))
        print(f"window_saif: {folder}: part {span['part']} of {span['parts']}, "
              f"{span['from_ps']} to {span['to_ps']} ps, {len(parsed[-1][2])} nets")

    # The parts must be one run's window, cut into adjacent spans that cover it
    spans_sorted = sorted(range(len(spans)), key=lambda index: spans[index]["part"])
    parts = spans[0]["parts"]
    if [spans[index]["part"] for index in spans_sorted] != list(range(parts)):
        raise SaifError(f"window {window}: parts {[span['part'] for span in spans]} are not 0 to {parts - 1}")
    for span in spans:
        if (span["parts"], span["open_ps"], span["close_ps"]) != (parts, spans[0]["open_ps"], spans[0]["close_ps"]):
            raise SaifError(f"window {window}: the parts come from runs that disagree on the window")
    first, last = spans[spans_sorted[0]], spans[spans_sorted[-1]]
    if first["from_ps"] != first["open_ps"] or last["to_ps"] != last["close_ps"]:
        raise SaifError(f"window {window}: the parts do not reach from its opening to its closing")
    for before, after in zip(spans_sorted, spans_sorted[1:]):
        if spans[before]["to_ps"] != spans[after]["from_ps"]:
            raise SaifError(f"window {window}: part {spans[before]['part']} ends at {spans[before]['to_ps']} ps, "
                            f"part {spans[after]['part']} starts at {spans[after]['from_ps']} ps")

    # Add up each net's times and toggles
    timescale, skeleton, nets = parsed[0]
    totals = [dict.fromkeys(FIELDS, 0) for _ in nets]
    duration = 0
    for span, (scale, other_skeleton, other_nets) in zip(spans, parsed):
        if scale != timescale or other_skeleton != skeleton or [net[1] for net in other_nets] != [net[1] for net in nets]:
            raise SaifError(f"window {window}: part {span['part']} holds other nets than part {spans[0]['part']}")
        length = (span["to_ps"] - span["from_ps"]) / timescale
        if length != int(length) or length <= 0:
            raise SaifError(f"window {window}: part {span['part']} lasts {length} time units")
        duration += int(length)

        # The writer counts a net's T0 from time 0 but the other times from the opening, so T0 is set anew
        for total, (_, name, values) in zip(totals, other_nets):
            if values["T1"] + values["TZ"] + values["TX"] > length:
                raise SaifError(f"window {window}: net {name} of part {span['part']} is high, floating or unknown "
                                f"for longer than the part lasts")
            for key in ("T1", "TZ", "TX", "TB", "TC"):
                total[key] += values[key]
    for total in totals:
        total["T0"] = duration - total["T1"] - total["TZ"] - total["TX"]

    # Write the window's own file
    nets_iter = iter(zip(nets, totals))
    lines = []
    for line in skeleton:
        if line == "DURATION":
            lines.append(f"(DURATION {duration})")
        elif line is None:
            (indent, name, _), total = next(nets_iter)
            fields = " ".join(f"({key} {total[key]})" for key in FIELDS)
            lines.append(f"{indent}({name} {fields})")
        else:
            lines.append(escape_instance(line))
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"window_saif: wrote {out}, {window} over {duration * timescale / 1e6:.3f} us from {len(spans)} parts")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+", help="output folders of the runs that traced the parts")
    args = parser.parse_args()
    try:
        merge(args.folders, args.window, args.out)
    except (SaifError, OSError) as error:
        print(f"window_saif: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
