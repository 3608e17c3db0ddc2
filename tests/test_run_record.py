# Run record excerpts on a cut-off run

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "run_record.py"
CASE = ROOT / "tests" / "cases" / "run_record_bad"
FUNC_SETUP = Path("timing/func/ss_100C_1v60/setup.rpt")
SHIFT_HOLD = Path("timing/shift/ff_n40C_1v95/hold.rpt")


def run(outdir, *options):
    print(f"run_record on {outdir} {' '.join(options)}")
    result = subprocess.run([sys.executable, str(SCRIPT), str(outdir), *options], capture_output=True, text=True)
    print(result.stderr)
    return result


def whole_copy(tmp_path):
    # Put back the end of the func setup report, which the case cuts off inside its fourth path
    outdir = tmp_path / "run"
    shutil.copytree(CASE, outdir)
    with open(outdir / FUNC_SETUP, "a") as report:
        report.write((CASE / "setup_tail.rpt").read_text())
    return outdir


def edit_report(outdir, change):
    path = outdir / "report.json"
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report))


def test_fails_on_cut_off_report():
    result = run(CASE)
    assert result.returncode == 1
    assert f"{FUNC_SETUP}: ends inside the path from line" in result.stderr
    assert result.stdout == ""


def test_prints_paths_goals_and_verdict(tmp_path):
    result = run(whole_copy(tmp_path), "--title", "Paths of the case")
    assert result.returncode == 0, result.stderr
    text = result.stdout
    print(text)
    assert text.startswith("Paths of the case\n-----------------\n")

    # Check the three func setup paths, worst first, and that recovery and removal stay out
    first = text.index("Setup 1, func, ss_100C_1v60\n     - 8.685 ns")
    second = text.index("Setup 2, func, ss_100C_1v60\n     - 9.434 ns")
    third = text.index("Setup 3, func, ss_100C_1v60\n     - 9.444 ns")
    assert first < second < third
    assert "``u_lane[2].u_core.u_squarer.carry`` (``u_lane[2]``)" in text
    assert "u_replay.g_bank[1]" not in text
    assert "u_capture.wr_en" not in text

    # Check the shift path at its worst corner, with the SRAM named
    assert "Setup, shift, ss_100C_1v60\n     - 6.720 ns" in text
    assert "SRAM ``u_res.u_macro`` pin ``dout1[5]`` (sky130_sram_2kbyte_1rw1r_32x512_8, in ``u_res``)" in text
    assert "SRAM u_res.u_macro clock-to-output (2.479 ns on dout1[5], from the falling clock edge)" in text

    # Check the hold path and the shift mode's same path
    assert "Hold, func, ff_n40C_1v95\n     - 0.194 ns" in text
    assert "straight into the SCD pin with no cell between" in text
    assert "Mode shift's worst hold path at ff_n40C_1v95 is the same path at the same slack." in text

    # Check the trimmed report lines
    assert "[3 clock tree stages left out]" in text
    assert "   8.6855   slack (MET)" in text
    assert "What limits it: [to be written]." in text

    # Check the goals, the one the run did not judge, and the verdict
    assert "   * - bench_max_epoch_latency\n     - PASS\n     - 7\n     - at most 8" in text
    assert "   * - die_area_um2\n     - not judged\n     - 6,765,733.88\n     - none in this run" in text
    assert "report.json  verdict PASS (acq, sign-off 1.6d)" in text


def test_gives_bar_of_limits_for_unjudged_goal(tmp_path):
    outdir = whole_copy(tmp_path)
    limits = tmp_path / "limits.toml"
    limits.write_text('[[goal]]\nfigure = "die_area_um2"\nmax = 6766000\n')
    result = run(outdir, "--limits", str(limits))
    assert result.returncode == 0, result.stderr
    assert f"     - at most 6,766,000 ({limits})" in result.stdout


def test_fails_on_missing_report_json(tmp_path):
    outdir = whole_copy(tmp_path)
    (outdir / "report.json").unlink()
    result = run(outdir)
    assert result.returncode == 1
    assert "report.json is missing" in result.stderr


def test_fails_on_missing_timing_report(tmp_path):
    outdir = whole_copy(tmp_path)
    (outdir / SHIFT_HOLD).unlink()
    result = run(outdir)
    assert result.returncode == 1
    assert f"{SHIFT_HOLD} is missing" in result.stderr


def test_fails_on_unread_line(tmp_path):
    outdir = whole_copy(tmp_path)
    lines = (outdir / SHIFT_HOLD).read_text().splitlines()
    lines.insert(15, "     1    4.2511    0.0201 clkbuf_leaf_31_clk/X")
    (outdir / SHIFT_HOLD).write_text("\n".join(lines) + "\n")
    result = run(outdir)
    assert result.returncode == 1
    assert f"{SHIFT_HOLD}:16: cannot read" in result.stderr


def test_fails_on_missing_goals_check(tmp_path):
    outdir = whole_copy(tmp_path)
    edit_report(outdir, lambda report: report["checks"].pop("goals"))
    result = run(outdir)
    assert result.returncode == 1
    assert "report.json has no goals check" in result.stderr


def test_fails_when_worst_path_is_not_the_sign_offs(tmp_path):
    outdir = whole_copy(tmp_path)

    def other_path(report):
        for item in report["checks"]["slack"]["items"]:
            if item["name"] == "setup/func/ss_100C_1v60":
                item["text"] = ("9.4344 ns (at least 0), u_lane[5].u_core.u_squarer.multiplier[0]$_DFF_PP0_/Q to "
                                "u_lane[5].u_core.u_squarer.quarter_high[13]$_DFFE_PP0P_/D")
    edit_report(outdir, other_path)
    result = run(outdir)
    assert result.returncode == 1
    assert "differs from the sign-off's setup/func/ss_100C_1v60" in result.stderr


def test_fails_on_log_without_verdict(tmp_path):
    outdir = whole_copy(tmp_path)
    log = tmp_path / "signoff.log"
    log.write_text("PASS  slack        7 of 7 items passed, 12 s\n")
    result = run(outdir, "--log", str(log))
    assert result.returncode == 1
    assert "holds no SIGNOFF line" in result.stderr


def test_takes_verdict_line_of_log(tmp_path):
    outdir = whole_copy(tmp_path)
    log = tmp_path / "signoff.log"
    log.write_text("PASS  goals        3 of 3 items passed, 0 s\nSIGNOFF PASS acq: 3 passed; not applicable: record\n")
    result = run(outdir, "--log", str(log))
    assert result.returncode == 0, result.stderr
    assert "   SIGNOFF PASS acq: 3 passed; not applicable: record\n" in result.stdout
