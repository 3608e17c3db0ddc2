#!/usr/bin/env python3
# Release run scheduler

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

GB = 1 << 30
PAGE = os.sysconf("SC_PAGE_SIZE")
TAIL_LINES = 15
RECORD = "steps.tsv"
RECORD_COLUMNS = ["step", "outcome", "start", "offset_s", "length_s", "peak_gb", "cores", "estimated_min",
                  "estimated_gb"]


class TableError(Exception):
    pass


@dataclass(eq=False)
class Step:
    name: str
    cores: int
    memory: float
    minutes: float
    group: str | None
    needs: list
    order: int
    chain: float = 0.0


def read_table(texts):
    """Steps from table lines: name, cores, memory in GB, minutes, group or '-', then the steps it needs."""
    steps = {}
    for text in texts:
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 5:
                raise TableError(f"line {number} lacks a step, cores, memory, minutes or group: {line.strip()}")
            name, cores, memory, minutes, group, *needs = words
            if name in steps:
                raise TableError(f"{name} is in the table twice")
            try:
                step = Step(name, int(cores), float(memory), float(minutes), None if group == "-" else group, needs,
                            len(steps))
            except ValueError:
                raise TableError(f"{name}: cores, memory and minutes must be numbers, not {cores} {memory} {minutes}") \
                    from None
            if step.cores < 1 or step.memory < 0 or step.minutes < 0:
                raise TableError(f"{name}: needs at least one core and no negative memory or minutes")
            steps[name] = step
    if not steps:
        raise TableError("the table holds no step")
    for step in steps.values():
        for need in step.needs:
            if need not in steps:
                raise TableError(f"{step.name} needs {need}, which is not in the table")
    set_chains(steps)
    return steps


def set_chains(steps):
    """Longest estimated chain from each step's start to the end of the run; refuses a cycle of needs."""
    users = {name: [] for name in steps}
    for step in steps.values():
        for need in step.needs:
            users[need].append(step.name)
    state = {}

    def visit(name, path):
        if state.get(name) == "done":
            return steps[name].chain
        if state.get(name) == "open":
            cycle = path[path.index(name):] + [name]
            raise TableError(f"the needs form a cycle, each step needing the next: {' -> '.join(reversed(cycle))}")
        state[name] = "open"
        longest = max((visit(user, path + [name]) for user in users[name]), default=0.0)
        state[name] = "done"
        steps[name].chain = steps[name].minutes + longest
        return steps[name].chain

    for name in steps:
        visit(name, [])


def check_limits(steps, cores, memory):
    for step in steps.values():
        if step.cores > cores or step.memory > memory:
            raise TableError(f"{step.name} takes {step.cores} cores and {step.memory:g} GB, more than the limits of "
                             f"{cores} cores and {memory:g} GB, so it could never start")


def choose(ready, running, cores, memory, held, serial=False):
    """Ready steps that start now: the longest chain first, while cores, memory and groups allow."""
    if serial:
        return [] if running else sorted(ready, key=lambda step: step.order)[:1]
    free = cores - sum(step.cores for step in running)
    room = memory - sum(held(step) for step in running)
    groups = {step.group for step in running if step.group}
    chosen = []
    for step in sorted(ready, key=lambda step: (-step.chain, step.order)):
        if step.cores <= free and step.memory <= room + 1e-9 and not (step.group and step.group in groups):
            chosen.append(step)
            free -= step.cores
            room -= step.memory
            if step.group:
                groups.add(step.group)
    return chosen


def clock(minutes):
    return f"{int(minutes // 60)}:{int(minutes % 60):02d}"


def span(seconds):
    minutes = round(seconds / 60)
    return f"{minutes // 60} h {minutes % 60:02d} min" if minutes >= 60 else f"{seconds / 60:.1f} min"


# Plan from the estimated lengths

def simulate(steps, cores, memory, serial=False):
    """Expected start and end of each step, and the step whose end or room let it start."""
    now = 0.0
    pending = dict(steps)
    running = {}
    ended = {}
    starts = {}
    causes = {}
    while pending or running:
        ready = [step for step in pending.values() if all(need in ended for need in step.needs)]
        for step in choose(ready, list(running), cores, memory, lambda step: step.memory, serial):
            starts[step.name] = now
            running[step] = now + step.minutes
            del pending[step.name]
            just_ended = [name for name, end in ended.items() if abs(end - now) < 1e-9]
            needs = [name for name in just_ended if name in step.needs]
            causes[step.name] = (needs[0], "after") if needs else (just_ended[0], "room") if just_ended else (None, "")
        if not running:
            raise TableError(f"no step can start of {', '.join(sorted(pending))}")
        now = min(running.values())
        for step, end in list(running.items()):
            if end <= now + 1e-9:
                ended[step.name] = end
                del running[step]
    return starts, ended, causes


def plan(steps, cores, memory, serial):
    starts, ends, causes = simulate(steps, cores, memory, serial)
    print(f"signoff plan: {len(steps)} steps on at most {cores} cores and {memory:g} GB, from the estimated lengths")
    print(f"{'start':>7} {'end':>7}  {'step':<30} {'cores':>5} {'GB':>5} {'min':>6}")
    for name in sorted(steps, key=lambda name: (starts[name], steps[name].order)):
        step = steps[name]
        print(f"{clock(starts[name]):>7} {clock(ends[name]):>7}  {name:<30} {step.cores:>5} {step.memory:>5g} "
              f"{step.minutes:>6g}")
    events = sorted({*starts.values(), *ends.values()})
    busy = [[steps[name] for name in steps if starts[name] <= moment + 1e-9 < ends[name]] for moment in events]
    most_cores = max(sum(step.cores for step in group) for group in busy)
    most_memory = max(sum(step.memory for step in group) for group in busy)
    print(f"signoff plan: at most {most_cores} cores and {most_memory:g} GB in use at once")

    # Trace back what the last step waited for
    print("signoff plan: the end is set by this chain, last step first:")
    name = max(ends, key=lambda name: (ends[name], -steps[name].order))
    while name:
        cause, kind = causes[name]
        reason = {"after": f"started after {cause}", "room": f"started when {cause} left room"}.get(kind, "first")
        print(f"{clock(starts[name]):>7} {clock(ends[name]):>7}  {name:<30} {reason}")
        name = cause
    total = max(ends.values())
    print(f"signoff plan: expected wall time {span(total * 60)}")
    return 0


# Run

def process_table():
    """Parent, session and resident bytes of every process."""
    processes = {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            stat = Path("/proc", entry.name, "stat").read_text()
            pages = int(Path("/proc", entry.name, "statm").read_text().split()[1])
        except (OSError, ValueError, IndexError):
            continue
        fields = stat.rsplit(")", 1)[1].split()
        processes[int(entry.name)] = (int(fields[1]), int(fields[3]), pages * PAGE)
    return processes


def tree(root, processes, children):
    """A process, its descendants and whatever else stayed in its session."""
    members = {pid for pid, (_, session, _) in processes.items() if session == root}
    seen = set()
    stack = [root, *members]
    while stack:
        pid = stack.pop()
        if pid in seen:
            continue
        seen.add(pid)
        stack.extend(children.get(pid, ()))
    return {pid for pid in seen if pid in processes}


def children_of(processes):
    children = {}
    for pid, (parent, _, _) in processes.items():
        children.setdefault(parent, []).append(pid)
    return children


def child_environment():
    # Keep the caller's variables for each step's make call, but not its job slots.
    environment = dict(os.environ)
    flags = environment.get("MAKEFLAGS", "")
    if flags:
        head, separator, assignments = flags.partition(" -- ")
        kept = [word for word in head.split() if not re.match(r"-j|--jobserver", word)]
        environment["MAKEFLAGS"] = " ".join(kept) + separator + assignments
    return environment


class Run:
    def __init__(self, steps, args):
        self.steps = steps
        self.args = args
        self.out = Path(args.out)
        self.selected = set(args.only.split()) if args.only else set(steps)
        unknown = self.selected - set(steps)
        if unknown:
            raise TableError(f"--only names steps that are not in the table: {', '.join(sorted(unknown))}")
        self.outcome = {}
        self.started = {}
        self.lengths = {}
        self.peaks = {}
        self.blockers = {}
        self.running = {}
        self.stopping = False
        self.environment = child_environment()
        self.most_bytes = 0

    def held(self, step):
        # A running step holds its estimate, or more once it is measured above it
        return max(step.memory, self.peaks.get(step.name, 0) / GB)

    def prepare(self):
        self.out.mkdir(parents=True, exist_ok=True)
        names = set(self.steps) if not self.args.only else self.selected
        for name in names:
            for suffix in (".pass", ".log"):
                (self.out / f"{name}{suffix}").unlink(missing_ok=True)
        (self.out / RECORD).unlink(missing_ok=True)
        for name in set(self.steps) - self.selected:
            self.outcome[name] = "passed" if (self.out / f"{name}.pass").exists() else "missing"

    def start(self, step):
        now = time.time()
        self.started[step.name] = now
        self.peaks[step.name] = 0
        print(f"signoff: {step.name} started at {time.strftime('%H:%M:%S', time.localtime(now))}", flush=True)
        command = shlex.split(self.args.run.format(step=step.name))
        with open(self.out / f"{step.name}.log", "w") as log:
            self.running[step.name] = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                       stdin=subprocess.DEVNULL, start_new_session=True,
                                                       env=self.environment)

    def finish(self, name, status):
        self.lengths[name] = time.time() - self.started[name]
        del self.running[name]
        minutes = self.lengths[name] / 60
        peak = self.peaks[name] / GB
        if status == 0:
            (self.out / f"{name}.pass").touch()
            self.outcome[name] = "passed"
            print(f"signoff: {name} passed after {minutes:.1f} min, {peak:.1f} GB at most", flush=True)
        else:
            self.outcome[name] = "FAILED"
            log = self.out / f"{name}.log"
            lines = log.read_text(errors="replace").splitlines()[-TAIL_LINES:]
            head = f"signoff: {name} FAILED after {minutes:.1f} min (exit {status}), last lines of {log}:"
            print("\n".join([head, *lines]), flush=True)
        self.write_record()

    def block(self, step, need):
        self.outcome[step.name] = "blocked"
        self.blockers[step.name] = need
        text = f"signoff: {step.name} not run, it needs {need}, which " + \
               ("has not passed" if self.outcome[need] == "missing" else "did not pass")
        (self.out / f"{step.name}.log").write_text(text + "\n")
        print(text, flush=True)

    def sample(self):
        processes = process_table()
        children = children_of(processes)
        total = 0
        for name, process in self.running.items():
            size = sum(processes[pid][2] for pid in tree(process.pid, processes, children))
            self.peaks[name] = max(self.peaks[name], size)
            total += size
        self.most_bytes = max(self.most_bytes, total)

    def stop(self, *_):
        self.stopping = True

    def kill_all(self):
        processes = process_table()
        children = children_of(processes)
        for name, process in self.running.items():
            for pid in tree(process.pid, processes, children) | {process.pid}:
                try:
                    os.kill(pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass
            print(f"signoff: {name} stopped", flush=True)
        deadline = time.time() + 10
        for process in self.running.values():
            try:
                process.wait(max(0.1, deadline - time.time()))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()

    def write_record(self):
        rows = [RECORD_COLUMNS]
        for name in sorted(self.started, key=lambda name: self.started[name]):
            begun = self.started[name]
            length = self.lengths.get(name, time.time() - begun)
            rows.append([name, self.outcome.get(name, "running"), time.strftime("%H:%M:%S", time.localtime(begun)),
                         f"{begun - self.began:.1f}", f"{length:.1f}", f"{self.peaks[name] / GB:.3f}"])
        rows += [[name, "blocked", "", "", "", ""] for name in self.blockers]
        for row in rows[1:]:
            step = self.steps[row[0]]
            row += [str(step.cores), f"{step.minutes:g}", f"{step.memory:g}"]
        lines = ["# steps of the release run, written by scripts/release_run.py", *("\t".join(row) for row in rows)]
        (self.out / RECORD).write_text("\n".join(lines) + "\n")

    def go(self):
        self.began = time.time()
        self.prepare()
        pending = {name: self.steps[name] for name in self.steps if name in self.selected}
        mode = f"on at most {self.args.cores} cores and {self.args.memory_gb:g} GB"
        if self.args.serial:
            mode = "one at a time"
        print(f"signoff: {len(pending)} steps {mode}; outcomes and {RECORD} in {self.out}", flush=True)
        signal.signal(signal.SIGTERM, self.stop)
        signal.signal(signal.SIGINT, self.stop)
        next_sample = 0.0
        while (pending or self.running) and not self.stopping:
            for name, process in list(self.running.items()):
                status = process.poll()
                if status is not None:
                    self.finish(name, status)
            for step in sorted(pending.values(), key=lambda step: step.order):
                failed = [need for need in step.needs if self.outcome.get(need) in ("FAILED", "blocked", "missing")]
                if failed:
                    self.block(step, failed[0])
                    del pending[step.name]
            ready = [step for step in pending.values()
                     if all(self.outcome.get(need) == "passed" for need in step.needs)]
            running = [self.steps[name] for name in self.running]
            chosen = choose(ready, running, self.args.cores, self.args.memory_gb, self.held, self.args.serial)
            if pending and not chosen and not self.running:
                raise TableError(f"no step can start of {', '.join(sorted(pending))}")
            for step in chosen:
                del pending[step.name]
                self.start(step)
            if time.time() >= next_sample and self.running:
                self.sample()
                next_sample = time.time() + self.args.sample_seconds
            time.sleep(min(0.5, self.args.sample_seconds))
        if self.stopping:
            print("signoff: stopping the running steps", flush=True)
            self.kill_all()
            for name in list(self.running):
                self.lengths[name] = time.time() - self.started[name]
                self.outcome[name] = "stopped"
            self.write_record()
            return 130
        self.write_record()
        return self.summary()

    def summary(self):
        names = [name for name in self.steps if name in self.selected]
        for name in names:
            outcome = self.outcome.get(name)
            if outcome == "passed":
                print(f"signoff: {name} passed")
            elif outcome == "blocked":
                print(f"signoff: {name} blocked, needs {self.blockers[name]} ({self.out / name}.log)")
            else:
                print(f"signoff: {name} FAILED ({self.out / name}.log)")
        ended = time.time()
        began, ended_at = (time.strftime("%H:%M:%S", time.localtime(moment)) for moment in (self.began, ended))
        print(f"signoff: wall time {span(ended - self.began)}, from {began} to {ended_at}; "
              f"at most {self.most_bytes / GB:.1f} GB in all steps at once")
        blocked = sum(1 for name in names if self.outcome.get(name) == "blocked")
        if blocked:
            print(f"signoff: {blocked} of the failed steps did not run, because a step that each needs did not pass")
        passed = sum(1 for name in names if self.outcome.get(name) == "passed")
        print(f"{passed} passed, {len(names) - passed} failed", flush=True)
        return 0 if passed == len(names) else 1


def main():
    parser = argparse.ArgumentParser(description="Runs the steps of a table side by side, each once its needs passed.")
    parser.add_argument("--table", action="append", required=True, help="table of steps; tables given twice add up")
    parser.add_argument("--out", default="build/signoff-steps", help="folder of the outcomes and the record")
    parser.add_argument("--run", default="make --no-print-directory so-{step}", help="command of a step named {step}")
    parser.add_argument("--cores", type=int, default=15, help="cores that the steps may take at once")
    parser.add_argument("--memory-gb", type=float, default=44, help="estimated memory that the steps may take at once")
    parser.add_argument("--sample-seconds", type=float, default=2, help="time between readings of the steps' memory")
    parser.add_argument("--only", help="steps to run, separated by spaces; the others' .pass files stand for them")
    parser.add_argument("--serial", action="store_true", help="one step at a time, in the table's order")
    parser.add_argument("--plan", action="store_true", help="print the expected schedule and run nothing")
    args = parser.parse_args()

    try:
        steps = read_table(Path(table).read_text() for table in args.table)
        check_limits(steps, args.cores, args.memory_gb)
        if args.plan:
            return plan(steps, args.cores, args.memory_gb, args.serial)
        return Run(steps, args).go()
    except (TableError, OSError) as error:
        print(f"signoff: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
