# Release run scheduler on fake steps, and the release table

import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "release_run.py"
BAD = ROOT / "tests" / "cases" / "release_run_bad"


def setup(tmp_path, table, commands):
    """Write a table and one shell script for each step."""
    (tmp_path / "steps.table").write_text(table)
    for name, command in commands.items():
        (tmp_path / f"{name}.sh").write_text(command + "\n")


def run(tmp_path, *options, cores=4, memory=44):
    command = [sys.executable, str(SCRIPT), "--table", str(tmp_path / "steps.table"), "--out", str(tmp_path / "out"),
               "--run", f"sh {tmp_path}/{{step}}.sh", "--cores", str(cores), "--memory-gb", str(memory),
               "--sample-seconds", "0.1", *options]
    print(f"release_run: {' '.join(command[2:])}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def record(tmp_path):
    lines = [line for line in (tmp_path / "out" / "steps.tsv").read_text().splitlines() if not line.startswith("#")]
    header = lines[0].split("\t")
    return {row["step"]: row for row in (dict(zip(header, line.split("\t"))) for line in lines[1:])}


def overlap(rows, first, second):
    begin = max(float(rows[first]["offset_s"]), float(rows[second]["offset_s"]))
    end = min(float(rows[first]["offset_s"]) + float(rows[first]["length_s"]),
              float(rows[second]["offset_s"]) + float(rows[second]["length_s"]))
    return end - begin


def test_independent_steps_run_side_by_side(tmp_path):
    setup(tmp_path, "a 1 1 1 -\nb 1 1 1 -\n", {"a": "sleep 1", "b": "sleep 1"})
    result = run(tmp_path)
    assert result.returncode == 0
    assert "2 passed, 0 failed" in result.stdout
    assert re.search(r"^signoff: a started at \d\d:\d\d:\d\d$", result.stdout, re.M)
    rows = record(tmp_path)
    assert overlap(rows, "a", "b") > 0.5
    assert (tmp_path / "out" / "a.pass").exists() and (tmp_path / "out" / "b.log").exists()


def test_serial_runs_one_at_a_time(tmp_path):
    setup(tmp_path, "a 1 1 1 -\nb 1 1 1 -\n", {"a": "sleep 0.5", "b": "sleep 0.5"})
    result = run(tmp_path, "--serial")
    assert result.returncode == 0
    rows = record(tmp_path)
    assert overlap(rows, "a", "b") <= 0
    assert float(rows["a"]["offset_s"]) < float(rows["b"]["offset_s"])


def test_longest_chain_starts_first(tmp_path):
    # One core: the short head of the long chain goes first, then its long user, then the lone step
    table = "lone 1 1 3 -\nhead 1 1 0.1 -\nlong 1 1 5 - head\n"
    setup(tmp_path, table, {name: "true" for name in ("lone", "head", "long")})
    result = run(tmp_path, cores=1)
    assert result.returncode == 0
    rows = record(tmp_path)
    assert sorted(rows, key=lambda name: float(rows[name]["offset_s"])) == ["head", "long", "lone"]


def test_failed_need_blocks_its_users(tmp_path):
    setup(tmp_path, "layout 1 1 1 -\ncheck 1 1 1 - layout\nlater 1 1 1 - check\nother 1 1 1 -\n",
          {"layout": "echo routing; exit 3", "check": "true", "later": "true", "other": "sleep 0.2"})
    result = run(tmp_path)
    assert result.returncode == 1
    assert "signoff: layout FAILED after" in result.stdout and "routing" in result.stdout
    assert "signoff: check not run, it needs layout, which did not pass" in result.stdout
    assert "signoff: later blocked, needs check" in result.stdout
    assert result.stdout.rstrip().endswith("1 passed, 3 failed")
    out = tmp_path / "out"
    assert not (out / "check.pass").exists() and "needs layout" in (out / "check.log").read_text()
    assert record(tmp_path)["check"]["outcome"] == "blocked"


def test_group_and_memory_keep_steps_apart(tmp_path):
    table = "a 1 1 1 keys\nb 1 1 1 keys\nc 1 30 1 -\nd 1 30 1 -\n"
    setup(tmp_path, table, {name: "sleep 0.5" for name in "abcd"})
    result = run(tmp_path, cores=8, memory=44)
    assert result.returncode == 0
    rows = record(tmp_path)
    assert overlap(rows, "a", "b") <= 0
    assert overlap(rows, "c", "d") <= 0


def test_peak_memory_of_the_process_tree(tmp_path):
    # The child of the step's shell holds 200 MB
    hold = f"{sys.executable} -c 'import time; block = bytearray(200 << 20); time.sleep(1.5)'"
    setup(tmp_path, "big 1 1 1 -\n", {"big": f"{hold}; true"})
    result = run(tmp_path)
    assert result.returncode == 0
    assert 0.18 < float(record(tmp_path)["big"]["peak_gb"]) < 0.5


def test_plan_runs_nothing(tmp_path):
    setup(tmp_path, "a 4 1 10 -\nb 4 1 20 - a\nc 4 1 15 -\n", {name: "exit 1" for name in "abc"})
    result = run(tmp_path, "--plan", cores=8)
    assert result.returncode == 0
    assert "signoff plan: expected wall time 30.0 min" in result.stdout
    assert re.search(r"^\s+0:10\s+0:30\s+b\s+started after a$", result.stdout, re.M)
    assert not (tmp_path / "out").exists()


def test_only_takes_earlier_passes(tmp_path):
    setup(tmp_path, "layout 1 1 1 -\ncheck 1 1 1 - layout\n", {"layout": "exit 1", "check": "true"})
    result = run(tmp_path, "--only", "check")
    assert result.returncode == 1 and "needs layout, which has not passed" in result.stdout
    (tmp_path / "out" / "layout.pass").touch()
    result = run(tmp_path, "--only", "check")
    assert result.returncode == 0 and "1 passed, 0 failed" in result.stdout


@pytest.mark.parametrize("case, says", [
    ("cycle", "each step needing the next: layout-base -> outline -> layout-base"),
    ("missing_need", "release-lp needs layout-strip, which is not in the table"),
    ("too_wide", "release-base takes 16 cores and 12 GB, more than the limits of 15 cores"),
    ("not_a_number", "prepare: cores, memory and minutes must be numbers"),
    ("twice", "prepare is in the table twice"),
])
def test_bad_table_is_refused(tmp_path, case, says):
    (tmp_path / "steps.table").write_text((BAD / f"{case}.table").read_text())
    result = run(tmp_path, cores=15)
    assert result.returncode == 2
    assert says in result.stdout
    assert not (tmp_path / "out").exists()


def test_stop_ends_every_step(tmp_path):
    setup(tmp_path, "slow 1 1 1 -\n", {"slow": "sleep 29.7 & sleep 29.7; wait"})
    command = [sys.executable, str(SCRIPT), "--table", str(tmp_path / "steps.table"), "--out", str(tmp_path / "out"),
               "--run", f"sh {tmp_path}/{{step}}.sh", "--sample-seconds", "0.1"]
    scheduler = subprocess.Popen(command, stdout=subprocess.PIPE, text=True)
    time.sleep(1)
    sleepers = subprocess.run(["pgrep", "-f", "^sleep 29.7$"], capture_output=True, text=True).stdout.split()
    assert len(sleepers) == 2
    scheduler.send_signal(signal.SIGTERM)
    output = scheduler.communicate(timeout=20)[0]
    print(output)
    assert scheduler.returncode == 130 and "signoff: slow stopped" in output
    for pid in sleepers:
        assert not Path(f"/proc/{pid}").exists() or "sleep" not in Path(f"/proc/{pid}/cmdline").read_text()
    assert record(tmp_path)["slow"]["outcome"] == "stopped"



def test_release_table_and_rules_agree():
    text = (ROOT / "mk" / "release.mk").read_text()
    table = re.search(r"^define RELEASE_STEPS\n(.*?)^endef", text, re.M | re.S).group(1)
    steps = [line.split()[0] for line in table.splitlines() if line.strip()]
    rules = re.findall(r"^so-([\w.-]+):\n", text, re.M)
    assert len(steps) == len(set(steps))
    assert sorted(steps) == sorted(rules)


def test_release_plan_of_the_real_table(tmp_path):
    # The Makefile's own table, expanded by make, must load and fit within the release run's 4 hours
    result = subprocess.run(["make", "--no-print-directory", "signoff-plan", f"B={tmp_path}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=120, env=os.environ | {"MAKEFLAGS": ""})
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    hours, minutes = map(int, re.search(r"expected wall time (\d+) h (\d+) min", result.stdout).groups())
    assert hours * 60 + minutes < 240
