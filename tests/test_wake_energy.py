# Window activity and wake energy

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SAIF_CASES = ROOT / "tests" / "cases" / "window_saif"
ENERGY_CASES = ROOT / "tests" / "cases" / "wake_energy"
LIMITS = ROOT / "tests" / "cases" / "power_groups" / "limits.toml"


def run(script, *args):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def copy_parts(tmp_path):
    for part in ("part0", "part1"):
        shutil.copytree(SAIF_CASES / part, tmp_path / part)
    return [tmp_path / "part0", tmp_path / "part1"]


def test_parts_add_up_to_their_window(tmp_path):
    out = tmp_path / "window.saif"
    result = run("window_saif.py", "--window", "capture_1", "--out", out, SAIF_CASES / "part1", SAIF_CASES / "part0")
    assert result.returncode == 0
    text = out.read_text()

    # Times count from each part's opening, so T0 is the rest of the window's 4,000 ps
    assert "(DURATION 4000)" in text
    assert "(clk (T0 2000) (T1 2000) (TZ 0) (TX 0) (TB 0) (TC 400))" in text
    assert "(a (T0 1500) (T1 2500) (TZ 0) (TX 0) (TB 0) (TC 10))" in text
    assert "(Q (T0 3900) (T1 100) (TZ 0) (TX 0) (TB 0) (TC 6))" in text
    assert "(INSTANCE u_x.y\\[0\\]$_DFF_" in text


def test_gap_between_parts_fails(tmp_path):
    parts = copy_parts(tmp_path)
    table = parts[1] / "windows.tsv"
    table.write_text(table.read_text().replace("\t3000\t5000\n", "\t3100\t5000\n"))
    result = run("window_saif.py", "--window", "capture_1", "--out", tmp_path / "window.saif", *parts)
    assert result.returncode == 1
    assert "part 0 ends at 3000 ps, part 1 starts at 3100 ps" in result.stdout
    assert not (tmp_path / "window.saif").exists()


def test_missing_part_fails(tmp_path):
    result = run("window_saif.py", "--window", "capture_1", "--out", tmp_path / "window.saif", SAIF_CASES / "part0")
    assert result.returncode == 1
    assert "parts [0] are not 0 to 1" in result.stdout


def test_net_high_longer_than_its_part_fails(tmp_path):
    parts = copy_parts(tmp_path)
    saif = parts[0] / "capture_1.saif"
    saif.write_text(saif.read_text().replace("(a (T0 2500) (T1 500)", "(a (T0 0) (T1 2500)"))
    result = run("window_saif.py", "--window", "capture_1", "--out", tmp_path / "window.saif", *parts)
    assert result.returncode == 1
    assert "net a of part 0 is high, floating or unknown for longer than the part lasts" in result.stdout


def test_unparsed_saif_line_fails(tmp_path):
    parts = copy_parts(tmp_path)
    saif = parts[1] / "capture_1.saif"
    saif.write_text(saif.read_text().replace("(TIMESCALE 1ps)", "(TIMESCALE 1ps)\n(VENDOR \"hand\")"))
    result = run("window_saif.py", "--window", "capture_1", "--out", tmp_path / "window.saif", *parts)
    assert result.returncode == 1
    assert "capture_1.saif:8: cannot parse" in result.stdout


def test_wake_energy_of_good_windows(tmp_path):
    out = tmp_path / "wake_energy.json"
    result = run("wake_energy.py", "--capture", ENERGY_CASES / "capture", "--search", ENERGY_CASES / "search",
                 "--limits", LIMITS, "--out", out)
    assert result.returncode == 0
    energy = json.loads(out.read_text())

    # Each window adds the limits' 4 mW for its one SRAM
    assert energy["capture"]["power_w"] == pytest.approx(0.044)
    assert energy["search"]["power_w"] == pytest.approx(0.074)
    assert energy["capture"]["energy_j"] == pytest.approx(0.044 * 16368 * 244.379e-9)
    assert energy["search"]["cycles"] == 32970
    assert energy["search"]["energy_j"] == pytest.approx(energy["search"]["power_w"] * 32970 / 75e6)
    assert energy["energy_j"] == pytest.approx(0.044 * 16368 * 244.379e-9 + 0.074 * 32970 / 75e6)
    assert (tmp_path / "wake_energy.txt").is_file()


def test_window_with_too_few_annotated_pins_fails(tmp_path):
    cases = tmp_path / "cases"
    shutil.copytree(ENERGY_CASES, cases)
    (cases / "search.annotation.txt").write_text("saif         900\nunannotated  100\n")
    result = run("wake_energy.py", "--capture", cases / "capture", "--search", cases / "search",
                 "--limits", LIMITS, "--out", tmp_path / "wake_energy.json")
    assert result.returncode == 1
    assert "900 pins have activity from the window and 100 have none" in result.stdout
    assert not (tmp_path / "wake_energy.json").exists()


def test_capture_away_from_the_sample_rate_fails(tmp_path):
    cases = tmp_path / "cases"
    shutil.copytree(ENERGY_CASES, cases)
    saif = cases / "capture.saif"
    saif.write_text(saif.read_text().replace("(TC 32736)", "(TC 32000)"))
    result = run("wake_energy.py", "--capture", cases / "capture", "--search", cases / "search",
                 "--limits", LIMITS, "--out", tmp_path / "wake_energy.json")
    assert result.returncode == 1
    assert "the capture window clocks samples at 4.000 MHz" in result.stdout


def test_window_without_its_sram_table_fails(tmp_path):
    cases = tmp_path / "cases"
    shutil.copytree(ENERGY_CASES, cases)
    (cases / "capture.macros.tsv").unlink()
    result = run("wake_energy.py", "--capture", cases / "capture", "--search", cases / "search",
                 "--limits", LIMITS, "--out", tmp_path / "wake_energy.json")
    assert result.returncode == 1
    assert "missing file" in result.stdout
