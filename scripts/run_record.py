#!/usr/bin/env python3
# Run record excerpts

import argparse
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"
SETUP_COUNT = 3
GOALS = ["bench_pass_cycles", "bench_max_epoch_latency", "macro_area_um2", "die_area_um2"]
LARGEST_STAGES = 3
CELL_PREFIX = "sky130_fd_sc_hd__"
SRAM_PREFIX = "sky130_sram_"
MARGINS = {"clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
           "library recovery time", "library removal time", "max_delay", "min_delay", "output external delay"}
BUFFER_CELL = re.compile(r"^(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")

NUMBER = r"-?\d+(?:\.\d+)?"
STAGE_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+){{2,5}})([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NOTE_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+){{0,1}}{NUMBER})\s+(?:([\^v])\s+)?([A-Za-z_].*?)\s*$")
NOTES = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
                   r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold|recovery|removal) time"
                   r"|(input|output) external delay|max_delay|min_delay|data arrival time|data required time)$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: (\(.*\)))?$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
DASHES = re.compile(r"^-{20,}$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+data (required|arrival) time$")
GOAL_TEXT = re.compile(r"^(\S+) \((at least|at most) (\S+)\)$")
SLACK_ITEM = re.compile(r"^(\S+) ns \((?:at least|at most) \S+\), (\S+) to (\S+)$")


class RecordError(Exception):
    pass


def progress(text):
    print(f"run_record: {text}", file=sys.stderr, flush=True)


class Line:
    """One line of a path: a stage (pin and cell) or a note (clock edge, margin, total)."""

    def __init__(self, number, text):
        self.number = number
        self.text = text
        self.pin = self.cell = self.note = None
        stage = STAGE_LINE.match(text)
        if stage:
            values = [float(value) for value in stage.group(1).split()]
            self.delay, self.time = values[-2], values[-1]
            self.pin, self.cell = stage.group(3), stage.group(4)
            return
        note = NOTE_LINE.match(text)
        if note and NOTES.match(note.group(3)):
            values = [float(value) for value in note.group(1).split()]
            self.delay = values[0] if len(values) == 2 else None
            self.time = values[-1]
            self.note = note.group(3)
            return
        raise ValueError

    @property
    def instance(self):
        return self.pin.split("/")[0] if "/" in self.pin else None


class TimingPath:
    def __init__(self, source, number):
        self.source = source
        self.number = number
        self.header = []
        self.arrival_lines = []
        self.required_lines = []
        self.start = self.start_kind = self.end = self.end_kind = None
        self.group = self.type = None
        self.arrival = self.required = self.slack = None
        self.slack_text = None

    def where(self):
        return f"{self.source}:{self.number}"

    # Split the arrival side into launch clock, launch output, data stages and end pin
    def split(self):
        stages = [line for line in self.arrival_lines if line.pin]
        if "input port" in self.start_kind:
            starts = [index for index, line in enumerate(stages) if line.pin == self.start and line.cell == "in"]
            if not starts:
                raise RecordError(f"{self.where()}: no line of the input port {self.start}")
            self.clock_pin = None
            first = starts[0]
        else:
            own = [index for index, line in enumerate(stages) if line.instance == self.start]
            if len(own) < 2:
                raise RecordError(f"{self.where()}: no clock pin and output of the startpoint {self.start}")
            self.clock_pin = stages[own[0]]
            first = own[1]
        ends = [index for index, line in enumerate(stages)
                if line.pin == self.end or line.instance == self.end]
        if not ends or ends[-1] <= first:
            raise RecordError(f"{self.where()}: no pin of the endpoint {self.end} after the startpoint")
        self.launch = stages[first]
        self.end_pin = stages[ends[-1]]
        self.data_stages = stages[first + 1:ends[-1]]
        captures = [line for line in self.required_lines if line.pin and line.instance == self.end]
        self.capture_pin = captures[-1] if captures else None

    def note_line(self, lines, pattern):
        for line in lines:
            if line.note and re.match(pattern, line.note):
                return line
        return None

    @property
    def launch_pin(self):
        return self.launch.pin

    def touches_sram(self):
        stages = [line for line in self.arrival_lines if line.pin]
        return any(line.cell.startswith(SRAM_PREFIX) for line in stages)


def read_report(path):
    """Reads every path of a report_checks report in full_clock_expanded format, or fails."""
    if not path.is_file():
        raise RecordError(f"{path} is missing")
    lines = path.read_text().splitlines()
    paths = []
    index = 0

    def fail(number, text):
        raise RecordError(f"{path}:{number}: cannot read: {text!r}")

    def next_line():
        nonlocal index
        if index >= len(lines):
            raise RecordError(f"{path}: ends inside the path from line {paths[-1].number}")
        index += 1
        return index, lines[index - 1]

    # Skip the tool's warnings above the first path
    while index < len(lines) and not lines[index].startswith("Startpoint:"):
        text = lines[index]
        if text.strip() and not re.match(r"^\[(WARNING|INFO) ", text):
            fail(index + 1, text)
        index += 1
    if index >= len(lines):
        raise RecordError(f"{path} holds no path")

    while index < len(lines):
        text = lines[index]
        if not text.strip():
            index += 1
            continue
        current = TimingPath(path, index + 1)
        paths.append(current)

        # Read the startpoint, endpoint, group and type, each description on its own line or not
        for word in ("Startpoint", "Endpoint"):
            number, text = next_line()
            point = POINT_LINE.match(text)
            if not point or point.group(1) != word:
                fail(number, text)
            current.header.append(text)
            kind = point.group(3)
            if kind is None:
                number, text = next_line()
                if not re.match(r"^\s+\(.*\)$", text):
                    fail(number, text)
                current.header.append(text)
                kind = text.strip()
            if word == "Startpoint":
                current.start, current.start_kind = point.group(2), kind
            else:
                current.end, current.end_kind = point.group(2), kind
        for word in ("Path Group", "Path Type"):
            number, text = next_line()
            if not text.startswith(f"{word}: "):
                fail(number, text)
            current.header.append(text)
            value = text.split(": ", 1)[1].strip()
            if word == "Path Group":
                current.group = value
            elif value in ("max", "min"):
                current.type = value
            else:
                fail(number, text)
        number, text = next_line()
        if text.strip():
            fail(number, text)
        number, text = next_line()
        if not COLUMNS.match(text):
            fail(number, text)
        current.columns = text
        number, text = next_line()
        if not DASHES.match(text):
            fail(number, text)
        current.dashes = text

        # Read both sides of the path up to their totals, with one blank line between
        for side, total in ((current.arrival_lines, "arrival"), (current.required_lines, "required")):
            while True:
                number, text = next_line()
                try:
                    line = Line(number, text)
                except ValueError:
                    fail(number, text)
                side.append(line)
                if line.note == f"data {total} time":
                    break
            if total == "arrival":
                number, text = next_line()
                if text.strip():
                    fail(number, text)
        current.arrival = current.arrival_lines[-1].time
        current.required = current.required_lines[-1].time

        # Read the closing sum and the slack
        for pattern, value in ((DASHES, None), (TOTAL_LINE, current.required), (TOTAL_LINE, -current.arrival),
                               (DASHES, None), (SLACK_LINE, None)):
            number, text = next_line()
            match = pattern.match(text)
            if not match or value is not None and abs(float(match.group(1)) - value) > 0.00005:
                fail(number, text)
        slack = SLACK_LINE.match(text)
        current.slack = float(slack.group(1))
        current.slack_text = text
        margin = current.required - current.arrival if current.type == "max" else current.arrival - current.required
        if abs(margin - current.slack) > 0.0002:
            raise RecordError(f"{path}:{number}: slack {current.slack} is not the path's margin {margin:.4f}")
        current.split()
    return paths


def unit_of(name):
    """The RTL instance of a cell or pin name: its leading hierarchy, or the top level."""
    instance = name.split("/")[0]
    depth = 0
    for position, character in enumerate(instance):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            return instance[:position]
    return None


def point_text(path, which):
    """Startpoint or endpoint with its unit, for the summary table."""
    if which == "start":
        name, kind, line = path.start, path.start_kind, path.launch
    else:
        name, kind, line = path.end, path.end_kind, path.end_pin
    if "port" in kind:
        return f"port ``{name}``"
    if line.cell.startswith(SRAM_PREFIX):
        return f"SRAM ``{line.instance}`` pin ``{line.pin.split('/', 1)[1]}`` ({line.cell}, in ``{unit_of(name)}``)"
    register = name.split("$")[0]
    unit = unit_of(name)
    if unit is None:
        return f"``{register}`` (top level)"
    return f"``{register}`` (``{unit}``)"


def stage_name(line):
    cell = line.cell[len(CELL_PREFIX):] if line.cell.startswith(CELL_PREFIX) else line.cell
    return re.sub(r"_\d+$", "", cell)


def excerpt(path):
    """Report lines of a path, with the clock tree and all but the largest data stages left out."""
    keep = []

    def gap(count, what):
        if count:
            keep.append(f"   [{count} {what}{'s' if count > 1 else ''} left out]")

    keep.extend(path.header)
    keep.extend(["", path.columns, path.dashes])

    # Keep the launch edge, the launch clock pin and the launch output
    arrival = path.arrival_lines
    launch_index = arrival.index(path.launch)
    skipped = 0
    for line in arrival[:launch_index]:
        if (line.note and line.note != "clock source latency") or line is path.clock_pin:
            gap(skipped, "clock tree stage")
            skipped = 0
            keep.append(line.text)
        elif line.pin:
            skipped += 1
    gap(skipped, "clock tree stage")
    keep.append(path.launch.text)

    # Keep the largest data stages in path order
    largest = sorted(path.data_stages, key=lambda line: line.delay, reverse=True)[:LARGEST_STAGES]
    skipped = 0
    for line in path.data_stages:
        if line in largest:
            gap(skipped, "stage")
            skipped = 0
            keep.append(line.text)
        else:
            skipped += 1
    gap(skipped, "stage")
    keep.append(path.end_pin.text)
    keep.append(arrival[-1].text)
    keep.append("")

    # Keep the capture edge, the capture clock pin, the margins and the required time
    skipped = 0
    for line in path.required_lines:
        if (line.note and line.note != "clock source latency") or line is path.capture_pin:
            gap(skipped, "clock tree stage")
            skipped = 0
            keep.append(line.text)
        elif line.pin:
            skipped += 1
    gap(skipped, "clock tree stage")
    keep.append(path.slack_text)
    return keep


def shape(path):
    """A factual sentence on the path's make-up, for the record's author to build on."""
    parts = []
    launch = path.launch
    if "input port" in path.start_kind:
        external = path.note_line(path.arrival_lines, r"input external delay")
        delay = f", input delay {external.delay:.3f} ns" if external and external.delay is not None else ""
        parts.append(f"Input port {path.start}{delay}")
    elif launch.cell.startswith(SRAM_PREFIX):
        edge = "falling" if "falling" in path.start_kind else "rising"
        parts.append(f"SRAM {launch.instance} clock-to-output ({launch.delay:.3f} ns on "
                     f"{launch.pin.split('/', 1)[1]}, from the {edge} clock edge)")
    else:
        parts.append(f"Flip-flop clock-to-output ({launch.delay:.3f} ns)")

    # Describe the cells between launch and end
    end_pin = path.end_pin.pin.split("/", 1)[1] if "/" in path.end_pin.pin else path.end_pin.pin
    if not path.data_stages:
        parts.append(f"straight into the {end_pin} pin with no cell between")
    else:
        counts = Counter(stage_name(line) for line in path.data_stages)
        buffers = sum(1 for line in path.data_stages if BUFFER_CELL.match(stage_name(line) + "_1"))
        if buffers == 0:
            buffer_text = "no buffer or inverter"
        elif buffers == 1:
            buffer_text = "1 of them a buffer or inverter"
        else:
            buffer_text = f"{buffers} of them buffers or inverters"
        common = ", ".join(f"{count} {name}" for name, count in counts.most_common(4))
        rest = len(path.data_stages) - sum(count for _, count in counts.most_common(4))
        if rest:
            common += f", {rest} other"
        data_time = path.end_pin.time - launch.time
        noun = "cell" if len(path.data_stages) == 1 else "cells"
        parts.append(f"then {len(path.data_stages)} {noun} ({common}; {buffer_text}) "
                     f"taking {data_time:.3f} ns to the {end_pin} pin at {path.arrival:.3f} ns")
    sentence = ", ".join(parts) + "."

    # Give the clock arrivals and the margins on the capture side
    launch_edge = path.note_line(path.arrival_lines, r"clock \S+ \((rise|fall) edge\)")
    capture_edge = path.note_line(path.required_lines, r"clock \S+ \((rise|fall) edge\)")
    clocks = []
    if path.clock_pin and launch_edge:
        clocks.append(f"launch clock {path.clock_pin.time - launch_edge.time:.3f} ns")
    if path.capture_pin and capture_edge:
        clocks.append(f"capture clock {path.capture_pin.time - capture_edge.time:.3f} ns")
    if clocks:
        sentence += f" Clock arrivals after their edges: {', '.join(clocks)}."
    margins = [f"{line.note} {line.delay:+.3f} ns" for line in path.required_lines
               if line.note in MARGINS and line.delay is not None]
    if margins:
        sentence += f" Capture side: {', '.join(margins)}."
    return sentence + " What limits it: [to be written]. What would move it: [to be written]."


def slack_item(report, check, mode, corner):
    items = {item.get("name"): item for item in report["checks"].get("slack", {}).get("items", [])}
    name = f"{check}/{mode}/{corner}"
    if name not in items:
        raise RecordError(f"report.json has no slack item {name}")
    match = SLACK_ITEM.match(items[name].get("text", ""))
    if not match:
        raise RecordError(f"report.json: cannot read the slack item {name}: {items[name].get('text')!r}")
    return name, float(match.group(1)), match.group(2), match.group(3)


def agree(report, candidates, check, mode, corner):
    """Fails unless the worst path read here is the one the sign-off judged."""
    name, slack, start, end = slack_item(report, check, mode, corner)
    worst = candidates[0]
    tolerance = 0.00015 + abs(slack) * 1e-4
    for path in candidates:
        if abs(path.slack - worst.slack) > 1e-9:
            break
        if abs(path.slack - slack) <= tolerance and path.launch_pin == start and path.end_pin.pin == end:
            return path
    raise RecordError(f"{worst.source}: worst path {worst.launch_pin} to {worst.end_pin.pin} at {worst.slack} ns "
                      f"differs from the sign-off's {name}: {start} to {end} at {slack} ns")


def timed(paths, path_type):
    """Paths of the data checks, worst first: recovery, removal and output ports are judged apart."""
    kept = [path for path in paths if path.type == path_type
            and not re.search(r"(recovery|removal) check|output port", path.end_kind)]
    return sorted(kept, key=lambda path: path.slack)


def corners_of(outdir, mode):
    folder = outdir / "timing" / mode
    if not folder.is_dir():
        raise RecordError(f"{folder} is missing")
    corners = sorted(entry.name for entry in folder.iterdir() if entry.is_dir())
    if not corners:
        raise RecordError(f"{folder} holds no corner")
    return corners


def read_timing(outdir, mode, corner, kind):
    path = outdir / "timing" / mode / corner / f"{kind}.rpt"
    paths = read_report(path)
    progress(f"{path.relative_to(outdir)}: {len(paths)} paths")
    return paths


def number_text(value):
    if float(value).is_integer():
        return f"{int(value):,}"
    return f"{value:,.2f}"


def goal_rows(report, limits):
    checks = report["checks"]
    if "goals" not in checks:
        raise RecordError("report.json has no goals check")
    figures = report.get("figures", {})
    rows = []
    seen = set()
    for item in checks["goals"].get("items", []):
        name = item.get("name")
        match = GOAL_TEXT.match(item.get("text", ""))
        if not name or not match:
            raise RecordError(f"report.json: cannot read the goal item {item!r}")
        if name not in figures:
            raise RecordError(f"report.json: the goal {name} has no figure")
        seen.add(name)
        rows.append([name, item.get("status", "?").upper(), number_text(figures[name]),
                     f"{match.group(2)} {match.group(3)}", item["text"]])

    # Give the goals the run did not judge, with the bar of the limits file if one is named
    bars = {}
    if limits:
        for goal in tomllib.loads(Path(limits).read_text()).get("goal", []):
            for side, word in (("max", "at most"), ("min", "at least")):
                if side in goal:
                    bars[goal["figure"]] = f"{word} {number_text(goal[side])} ({limits})"
    for name in GOALS:
        if name in seen:
            continue
        if name not in figures:
            raise RecordError(f"report.json has neither a goal nor a figure {name}")
        progress(f"{name} is not a goal of this run; its figure is given unjudged")
        rows.append([name, "not judged", number_text(figures[name]), bars.get(name, "none in this run"),
                     "not among the run's goals"])
    return rows


def verdict_lines(report, log):
    checks = report["checks"]
    statuses = {}
    for name, check in checks.items():
        statuses.setdefault(check.get("status", "?"), []).append(name)
    lines = [f"report.json  verdict {report['verdict']} ({report.get('name', '?')}, sign-off {report.get('version', '?')})"]
    for status in sorted(statuses, key=lambda word: (word != "pass", word)):
        names = statuses[status]
        if status == "pass":
            lines.append(f"             {len(names)} checks passed")
        else:
            lines.append(f"             {status}: {', '.join(names)}")
        if status not in ("pass", "n/a"):
            for name in names:
                for item in checks[name].get("items", []):
                    if item.get("status") != "pass":
                        lines.append(f"               {name}/{item.get('name')}: {item.get('status')} "
                                     f"{item.get('text', '')[:120]}")
    if report.get("not_run"):
        lines.append(f"             not run: {', '.join(report['not_run'])}")

    # Take the sign-off command's own last line from its log when one is given
    if log:
        ends = [text for text in Path(log).read_text().splitlines() if text.startswith("SIGNOFF ")]
        if not ends:
            raise RecordError(f"{log} holds no SIGNOFF line, so the run did not end")
        if ends[-1].split()[1] != report["verdict"]:
            raise RecordError(f"{log} ends in {ends[-1]!r}, but report.json says {report['verdict']}")
        lines.append(ends[-1])
    return lines


def rst_table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out


def code_block(lines):
    return [".. code-block:: text", ""] + [f"   {line}".rstrip() for line in lines] + [""]


def describe(label, mode, corner, path):
    start_unit = unit_of(path.start) if "port" not in path.start_kind else None
    end_unit = unit_of(path.end) if "port" not in path.end_kind else None
    if start_unit and start_unit == end_unit:
        where = f"within ``{start_unit}``"
    else:
        where = f"from {point_text(path, 'start')} to {point_text(path, 'end')}"
    return [f"{label} of mode {mode} at {corner} ({path.slack:.3f} ns, group {path.group}) runs {where}.", ""]


def build(outdir, title, limits, log):
    report_path = outdir / "report.json"
    if not report_path.is_file():
        raise RecordError(f"{report_path} is missing, so the run did not finish")
    try:
        report = json.loads(report_path.read_text())
        report["verdict"], report["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise RecordError(f"cannot read {report_path}: {error}")
    progress(f"read {report_path}: {report.get('name', '?')} {report['verdict']}")

    # Find the worst setup paths of func and shift, and the worst hold paths
    selections = []
    func_setup = timed(read_timing(outdir, "func", SETUP_CORNER, "setup"), "max")
    if len(func_setup) < SETUP_COUNT:
        raise RecordError(f"timing/func/{SETUP_CORNER}/setup.rpt holds {len(func_setup)} setup paths, "
                          f"fewer than {SETUP_COUNT}")
    agree(report, func_setup, "setup", "func", SETUP_CORNER)
    for rank, path in enumerate(func_setup[:SETUP_COUNT], 1):
        selections.append((f"Setup path {rank}", "func", SETUP_CORNER, path))

    shift_worst = None
    for corner in corners_of(outdir, "shift"):
        paths = timed(read_timing(outdir, "shift", corner, "setup"), "max")
        if not paths:
            raise RecordError(f"timing/shift/{corner}/setup.rpt holds no setup path")
        if shift_worst is None or paths[0].slack < shift_worst[1][0].slack:
            shift_worst = (corner, paths)
    corner, paths = shift_worst
    selections.append(("The worst setup path", "shift", corner, agree(report, paths, "setup", "shift", corner)))

    func_hold = timed(read_timing(outdir, "func", HOLD_CORNER, "hold"), "min")
    shift_hold = timed(read_timing(outdir, "shift", HOLD_CORNER, "hold"), "min")
    if not func_hold or not shift_hold:
        raise RecordError(f"a hold report at {HOLD_CORNER} holds no hold path")
    selections.append(("The worst hold path", "func", HOLD_CORNER, agree(report, func_hold, "hold", "func", HOLD_CORNER)))
    shift_note = None
    func_path, shift_path = func_hold[0], shift_hold[0]
    same = (shift_path.launch_pin, shift_path.end_pin.pin, shift_path.slack) == \
        (func_path.launch_pin, func_path.end_pin.pin, func_path.slack)
    if shift_path.slack < func_path.slack:
        selections.append(("The worst hold path", "shift", HOLD_CORNER,
                           agree(report, shift_hold, "hold", "shift", HOLD_CORNER)))
    elif same:
        shift_note = f"Mode shift's worst hold path at {HOLD_CORNER} is the same path at the same slack."
    else:
        shift_note = (f"Mode shift's worst hold path at {HOLD_CORNER} has {shift_path.slack:.3f} ns, "
                      f"from ``{shift_path.launch_pin}`` to ``{shift_path.end_pin.pin}``.")

    # Note a func corner worse than the one asked for
    figures = report.get("figures", {})
    worse = [name for name, value in figures.items()
             if re.match(r"setup_slack_func_.*_ns$", name) and value < figures.get(f"setup_slack_func_{SETUP_CORNER}_ns", value)]

    # Write the fragment
    out = [title, "-" * len(title), ""]
    out += [f"The paths below are trimmed from the sign-off run's timing reports (``timing/MODE/CORNER/setup.rpt``",
            "and ``hold.rpt``), and the goals and verdict come from its ``report.json``. Lines in square brackets",
            "stand for stages left out of the excerpt.", ""]
    rows = []
    for label, mode, corner, path in selections:
        kind = "Hold" if path.type == "min" else "Setup"
        if label.startswith("Setup path"):
            kind += " " + label.split()[-1]
        rows.append([f"{kind}, {mode}, {corner}", f"{path.slack:.3f} ns",
                     point_text(path, "start"), point_text(path, "end")])
    out += rst_table(["Path", "Slack", "Startpoint", "Endpoint"], rows) + [""]
    if worse:
        out += [f"Note that {', '.join(worse)} is below the {SETUP_CORNER} figure.", ""]
    sram_notes = [note for note in report["checks"].get("slack", {}).get("notes", []) if SRAM_PREFIX in note]
    if any(path.touches_sram() for *_, path in selections) and sram_notes:
        out += [f"The slack check notes that {sram_notes[0]}.", ""]
    for label, mode, corner, path in selections:
        out += describe(label, mode, corner, path)
        out += code_block(excerpt(path))
        out += [shape(path), ""]
    if shift_note:
        out += [shift_note, ""]

    goals = goal_rows(report, limits)
    out += ["The goals of the run:", ""]
    out += rst_table(["Goal", "Status", "Figure", "Bar"], [row[:4] for row in goals]) + [""]
    out += ["The verdict, from ``report.json``" + (" and the last line of the run's log:" if log else ":"), ""]
    out += code_block(verdict_lines(report, log))
    progress(f"wrote {len(selections)} paths, {len(goals)} goals and the verdict")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Prints a reST fragment of a sign-off run's worst paths, goals and verdict.")
    parser.add_argument("outdir", help="the --out folder of the sign-off run")
    parser.add_argument("--title", default="Worst paths and goals", help="section title of the fragment")
    parser.add_argument("--limits", help="limits file whose bars are shown for goals the run did not judge")
    parser.add_argument("--log", help="console log of the run, for its SIGNOFF line")
    args = parser.parse_args()
    try:
        text = build(Path(args.outdir), args.title, args.limits, args.log)
    except (RecordError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"run_record: FAIL: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
