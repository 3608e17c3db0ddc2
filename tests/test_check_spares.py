# Spare cell check on a small netlist and DEF

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spares_bad"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef" / "sky130_fd_sc_hd_merged.lef"
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(CASES))

import check_spares  # noqa: E402
import spares_case  # noqa: E402

GROUPS = 3


def run(folder, groups=GROUPS, spares=None, used=None, extra=()):
    command = [sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--netlist", str(folder / "final.v"),
               "--def", str(folder / "final.def"), "--spares", str(spares or folder / "spares.tsv"),
               "--groups", str(groups), "--lef", str(LEF), *extra]
    if used:
        command += ["--used", str(used)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def edit(folder, change):
    netlist, layout = folder / "final.v", folder / "final.def"
    text, definition = change(netlist.read_text(), layout.read_text())
    netlist.write_text(text)
    layout.write_text(definition)


@pytest.fixture
def case(tmp_path):
    spares_case.write_case(tmp_path, GROUPS)
    return tmp_path


def test_good_case_passes(case):
    result = run(case)
    assert result.returncode == 0
    assert "spares: PASS, 3 groups, 39 cells (0 used), 3 tie nets, 93 tied inputs" in result.stdout


@pytest.mark.parametrize("change, messages", [
    (lambda v, d: check_spares.edit_pin(v, d, "spare_g1_nand2_0", "B", None),
     ["spare_g1_nand2_0 input B has no net in the netlist, spare_g1_lo expected",
      "spare_g1_nand2_0 input B has no net in the DEF"]),
    (lambda v, d: check_spares.edit_pin(v, d, "spare_g0_sdfrtp_1", "SCE", "spare_g2_lo"),
     ["spare_g0_sdfrtp_1 input SCE is on spare_g2_lo, the tie of group 2, in the netlist",
      "spare_g0_sdfrtp_1 input SCE is on spare_g2_lo, the tie of group 2, in the DEF"]),
    (lambda v, d: check_spares.edit_pin(v, d, "spare_g2_a21oi_0", "B1", "n_mid"),
     ["spare_g2_a21oi_0 input B1 is on net n_mid in the netlist, spare_g2_lo expected"]),
    (lambda v, d: check_spares.edit_pin(v, d, "spare_g0_xor2_0", "X", "n_mid"),
     ["spare_g0_xor2_0 output X is unused but on net n_mid with 1 load in the netlist, such as u_flop D",
      "spare_g0_xor2_0 output X is unused but on net n_mid with 1 load in the DEF"]),
    (lambda v, d: check_spares.edit_pin(v, d, "spare_g1_conb_0", "HI", "n_mid"),
     ["spare_g1_conb_0 output HI is unused but on net n_mid"]),
    (lambda v, d: check_spares.edit_pin(v, d, "spare_g1_conb_0", "LO", None),
     ["tie net spare_g1_lo is not driven by spare_g1_conb_0 LO in the netlist",
      "tie net spare_g1_lo is not driven by spare_g1_conb_0 LO in the DEF"]),
    (lambda v, d: check_spares.remove_cell(v, d, "spare_g2_sdfrtp_1"),
     ["spare_g2_sdfrtp_1 of group 2 is missing from the netlist", "group 2 has 12 of its 13 spares in the DEF"]),
    (lambda v, d: check_spares.change_master(v, d, "spare_g0_nor2_0", "sky130_fd_sc_hd__nor2_1"),
     ["spare_g0_nor2_0 is sky130_fd_sc_hd__nor2_1 in the netlist, planned sky130_fd_sc_hd__nor2_2",
      "spare_g0_nor2_0 is sky130_fd_sc_hd__nor2_1 in the DEF, planned sky130_fd_sc_hd__nor2_2"]),
])
def test_bad_connection_fails(case, change, messages):
    edit(case, change)
    result = run(case)
    assert result.returncode == 1
    for message in messages:
        assert f"spares: FAILED, {message}" in result.stdout


def test_group_count_and_list_fail(case):
    result = run(case, groups=4)
    assert result.returncode == 1
    assert "the list holds 3 groups, 4 expected" in result.stdout

    rows = (case / "spares.tsv").read_text().splitlines()
    (case / "short.tsv").write_text("\n".join(row for row in rows if "spare_g1_o21ai_0" not in row) + "\n")
    result = run(case, spares=case / "short.tsv")
    assert result.returncode == 1
    assert "spare_g1_o21ai_0 in the netlist is not in the spare list" in result.stdout
    assert "group 1 lists 12 cells, 13 planned" in result.stdout


def test_list_columns_follow_its_header(case):
    rows = [line.split("\t") for line in (case / "spares.tsv").read_text().splitlines() if not line.startswith("#")]
    lines = ["# name\tfunction\tmaster\tx_um\ty_um\torientation\tgroup"]
    lines += ["\t".join(row[1:] + row[:1]) for row in rows]
    (case / "reordered.tsv").write_text("\n".join(lines) + "\n")
    result = run(case, spares=case / "reordered.tsv")
    assert result.returncode == 0


def test_placement_against_list_fails(case):
    text = (case / "final.def").read_text()
    text = text.replace("- spare_g0_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 41400 13600 ) FS",
                        "- spare_g0_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 41860 13600 ) FS")
    text = re.sub(r"(- spare_g1_mux2_0 \S+) \+ PLACED [^;]*;", r"\1 + UNPLACED ;", text)
    (case / "final.def").write_text(text)
    result = run(case)
    assert result.returncode == 1
    assert "spare_g0_inv_1 is at (41.860, 13.600) FS in the DEF, listed at (41.400, 13.600) FS" in result.stdout
    assert "spare_g1_mux2_0 is UNPLACED in the DEF, not placed" in result.stdout


def test_used_spare(case):
    edit(case, lambda v, d: check_spares.edit_pin(v, d, "spare_g1_nand2_0", "A", "n_in"))
    edit(case, lambda v, d: check_spares.edit_pin(v, d, "spare_g1_nand2_0", "Y", "n_mid"))
    result = run(case)
    assert result.returncode == 1
    assert "spare_g1_nand2_0 input A is on net n_in in the netlist" in result.stdout

    (case / "used.tsv").write_text("# used spares\nspare_g1_nand2_0\tand of the planted change\n")
    result = run(case, used=case / "used.tsv")
    assert result.returncode == 0
    assert "(1 used)" in result.stdout

    # Without its driver the used spare's input floats
    edit(case, lambda v, d: check_spares.edit_pin(v, d, "u_in", "X", None))
    result = run(case, used=case / "used.tsv")
    assert result.returncode == 1
    assert "used spare spare_g1_nand2_0 input A is on net n_in, which has no driver in the netlist" in result.stdout
    assert "used spare spare_g1_nand2_0 input A is on net n_in, which has no driver in the DEF" in result.stdout


@pytest.mark.parametrize("name, message", [
    ("empty_list.tsv", "lists no spare cell"),
    ("short_row.tsv", "5 tab-separated fields, 7 expected"),
])
def test_bad_list_fails(case, name, message):
    result = run(case, spares=CASES / name)
    assert result.returncode == 1
    assert message in result.stdout


def test_missing_and_broken_files_fail(case):
    (case / "final.v").rename(case / "moved.v")
    result = run(case)
    assert result.returncode == 1
    assert "spares: FAILED, no netlist at" in result.stdout

    (case / "moved.v").rename(case / "final.v")
    text = (case / "final.def").read_text()
    (case / "final.def").write_text(text[:text.index("END NETS")])
    result = run(case)
    assert result.returncode == 1
    assert "has no NETS section" in result.stdout


def test_fault_script_fails_the_check(case):
    subprocess.run([sys.executable, str(ROOT / "tests" / "faults" / "spare_input_open.py"), str(case / "final.v"),
                    str(case / "final.def")], check=True)
    result = run(case)
    assert result.returncode == 1
    assert "spare_g0_nand2_0 input B has no net" in result.stdout


def test_selftest_catches_each_copy(case):
    result = run(case, extra=["--selftest", "--out", str(case / "selftest")])
    assert result.returncode == 0
    assert "selftest passed, all 5 bad copies caught" in result.stdout
