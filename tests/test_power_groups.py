# Power groups of a sign-off report

import csv
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power_groups"
sys.path.insert(0, str(ROOT / "scripts"))

import power_groups  # noqa: E402


def run(report, out, liberty=CASES / "lib" / "test_sram.lib", limits=CASES / "limits.toml"):
    command = [sys.executable, str(ROOT / "scripts" / "power_groups.py"), "--report", str(report),
               "--sram-lib", str(liberty), "--limits", str(limits), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def copy_good(tmp_path):
    report = tmp_path / "report"
    shutil.copytree(CASES / "good", report)
    return report


def test_groups_of_good_report(tmp_path):
    result = run(CASES / "good", tmp_path / "groups.csv")
    assert result.returncode == 0
    with (tmp_path / "groups.csv").open() as handle:
        rows = {(row["group"], row["item"]): float(row["power_mw"]) for row in csv.DictReader(handle)}

    # Port 0 draws 10 pJ an edge while selected (25 %) and 3 pJ while not, port 1 draws 5 pJ
    assert rows[("sram_clock", "u_mem.u_macro.clk0")] == pytest.approx(0.475)
    assert rows[("sram_clock", "u_mem.u_macro.clk1")] == pytest.approx(0.5)
    assert rows[("sram_other", "u_mem.u_macro")] == pytest.approx(0.003)
    assert rows[("sram_limit", "u_mem.u_macro")] == pytest.approx(4.0)
    assert rows[("clock_tree", "")] == pytest.approx(1.2)
    assert rows[("registers", "")] == pytest.approx(0.8)
    assert rows[("logic", "")] == pytest.approx(0.11)
    assert rows[("total", "")] == pytest.approx(7.088)


def test_macro_that_disagrees_with_its_clock_pins_fails(tmp_path):
    result = run(CASES / "bad_macro", tmp_path / "groups.csv")
    assert result.returncode == 1
    assert "its clock pins give 0.9750 mW, but its internal power is 0.9950 mW" in result.stdout
    assert not (tmp_path / "groups.csv").exists()


def test_total_away_from_report_fails(tmp_path):
    report = copy_good(tmp_path)
    text = (report / "report.json").read_text().replace('"power_mw": 7.088', '"power_mw": 7.3')
    (report / "report.json").write_text(text)
    result = run(report, tmp_path / "groups.csv")
    assert result.returncode == 1
    assert "the groups add up to 7.088 mW" in result.stdout


def test_unparsed_activity_line_fails(tmp_path):
    report = copy_good(tmp_path)
    path = report / "activity" / "activity.tcl"
    lines = path.read_text().splitlines()
    lines.insert(2, 'set "::so::activity(u_mem.u_macro.clk1)" {1e+08}')
    path.write_text("\n".join(lines) + "\n")
    result = run(report, tmp_path / "groups.csv")
    assert result.returncode == 1
    assert "activity.tcl:3: cannot parse" in result.stdout


def test_unparsed_instance_line_fails(tmp_path):
    report = copy_good(tmp_path)
    with (report / "power" / "instances.tsv").open("a") as handle:
        handle.write("_102_\tsky130_fd_sc_hd__inv_1\t0.0001\tn/a\t0.0\t0.0001\n")
    result = run(report, tmp_path / "groups.csv")
    assert result.returncode == 1
    assert "instances.tsv:11: cannot parse" in result.stdout


@pytest.mark.parametrize("missing", ["report.json", "power/instances.tsv", "activity/activity.tcl"])
def test_missing_file_fails(tmp_path, missing):
    report = copy_good(tmp_path)
    (report / missing).unlink()
    result = run(report, tmp_path / "groups.csv")
    assert result.returncode == 1
    assert f"missing file {report / missing}" in result.stdout


def test_missing_limit_fails(tmp_path):
    limits = tmp_path / "limits.toml"
    limits.write_text("[power.macro_mw]\nother_sram = 4.0\n")
    result = run(CASES / "good", tmp_path / "groups.csv", limits=limits)
    assert result.returncode == 1
    assert "has no test_sram_64x8" in result.stdout


def test_missing_clock_pin_activity_fails(tmp_path):
    report = copy_good(tmp_path)
    path = report / "activity" / "activity.tcl"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "clk1" not in line))
    result = run(report, tmp_path / "groups.csv")
    assert result.returncode == 1
    assert "the activity has no pin u_mem.u_macro.clk1" in result.stdout


@pytest.mark.parametrize("cell, group", [
    ("sky130_fd_sc_hd__clkbuf_16", "clock_tree"),
    ("sky130_fd_sc_hd__clkinv_2", "clock_tree"),
    ("sky130_fd_sc_hd__clkinvlp_4", "clock_tree"),
    ("sky130_fd_sc_hd__clkdlybuf4s50_1", "clock_tree"),
    ("sky130_fd_sc_hd__sdlclkp_1", "clock_tree"),
    ("sky130_fd_sc_hd__dlclkp_2", "clock_tree"),
    ("sky130_fd_sc_hd__dfxtp_1", "registers"),
    ("sky130_fd_sc_hd__sdfrtp_4", "registers"),
    ("sky130_fd_sc_hd__sdfstp_1", "registers"),
    ("sky130_fd_sc_hd__edfxtp_1", "registers"),
    ("sky130_fd_sc_hd__dlxtp_1", "registers"),
    ("sky130_fd_sc_hd__dlrtn_1", "registers"),
    ("sky130_fd_sc_hd__dlygate4sd3_1", "logic"),
    ("sky130_fd_sc_hd__diode_2", "logic"),
    ("sky130_fd_sc_hd__buf_8", "logic"),
    ("sky130_fd_sc_hd__bufinv_8", "logic"),
    ("sky130_fd_sc_hd__tapvpwrvgnd_1", "logic"),
])
def test_cell_groups(cell, group):
    assert power_groups.cell_group(cell) == group


def test_foreign_cell_fails():
    with pytest.raises(power_groups.PowerGroupError):
        power_groups.cell_group("other_sram_32x32")
