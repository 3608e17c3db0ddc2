# Metal-only ECO check on a small routed block

import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "metal_only_bad"
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(CASES))

import metal_only_case  # noqa: E402


def run(start_def, start_gds, result_def, result_gds, extra=()):
    command = [sys.executable, str(ROOT / "scripts" / "metal_only_check.py"), "--start-def", str(start_def),
               "--start-gds", str(start_gds), "--def", str(result_def), "--gds", str(result_gds), "--jobs", "2",
               *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


@pytest.fixture
def start(tmp_path):
    return metal_only_case.write_case(tmp_path / "start")


def result_files(tmp_path, change_layout=None, change_def=None):
    layout = metal_only_case.build_layout()
    text = metal_only_case.def_text()
    if change_layout:
        change_layout(layout)
    if change_def:
        text = change_def(text)
    folder = tmp_path / "result"
    folder.mkdir(exist_ok=True)
    layout.write(str(folder / "result.gds"))
    (folder / "result.def").write_text(text)
    return folder / "result.def", folder / "result.gds"


def top_shapes(layout, layer, datatype):
    return layout.top_cell().shapes(layout.layer(layer, datatype))


def test_start_against_itself_passes(start):
    result = run(*start, *start)
    assert result.returncode == 0
    assert "metal_only: PASS, no component moved, added, removed or changed" in result.stdout
    assert re.search(r"67/20\s+li1\s+XOR empty\s+\d+\s+\d+\s+same", result.stdout)


def test_via_landing_and_new_wire_pass(start, tmp_path):
    def change(layout):
        # li1 of a via inside u_inv1's output, which spans (13355, 11135) to (13715, 13345)
        top_shapes(layout, 67, 20).insert(db.Box(13450, 12000, 13620, 12170))
        top_shapes(layout, 67, 44).insert(db.Box(13450, 12000, 13620, 12170))
        top_shapes(layout, 68, 20).insert(db.Box(13420, 11940, 13650, 12230))
        top_shapes(layout, 69, 20).insert(db.Box(13400, 11900, 13680, 30000))
        top_shapes(layout, 71, 20).insert(db.Box(20000, 0, 21600, 20000))

    result = run(*start, *result_files(tmp_path, change))
    assert result.returncode == 0


@pytest.mark.parametrize("name, change_layout, change_def, messages", [
    ("moved", lambda layout: move_instance(layout, 10120, 10880, 460),
     lambda text: text.replace("- u_inv0 sky130_fd_sc_hd__inv_1 + PLACED ( 10120 10880 )",
                               "- u_inv0 sky130_fd_sc_hd__inv_1 + PLACED ( 10580 10880 )"),
     ["moved in the DEF: 1 component: u_inv0 sky130_fd_sc_hd__inv_1 PLACED (10.120, 10.880) N to (10.580, 10.880)",
      "layer 66/20 (poly) differs", "layer 67/20 (li1) differs"]),
    ("added", lambda layout: layout.top_cell().insert(
        db.CellInstArray(layout.cell(metal_only_case.INVERTER).cell_index(), db.Trans(db.Vector(30000, 30000)))),
     lambda text: text.replace("COMPONENTS 5 ;", "COMPONENTS 6 ;").replace(
         "END COMPONENTS", "    - u_new sky130_fd_sc_hd__inv_1 + PLACED ( 30000 30000 ) N ;\nEND COMPONENTS"),
     ["added in the DEF: 1 component: u_new", "layer 65/20 (diff) differs", "layer 64/20 (nwell) differs"]),
    ("removed", None,
     lambda text: text.replace("COMPONENTS 5 ;", "COMPONENTS 4 ;").replace(
         "    - FILLER_1_0 sky130_fd_sc_hd__fill_1 + PLACED ( 11500 13600 ) FS ;\n", ""),
     ["removed from the DEF: 1 component: FILLER_1_0"]),
    ("changed", None,
     lambda text: text.replace("( 12420 10880 ) N ;", "( 12420 10880 ) FN ;").replace(
         "- u_inv2 sky130_fd_sc_hd__inv_1 + PLACED", "- u_inv2 sky130_fd_sc_hd__inv_1 + FIXED"),
     ["changed in the DEF: 2 components: u_inv1 sky130_fd_sc_hd__inv_1 PLACED (12.420, 10.880) N to "
      "sky130_fd_sc_hd__inv_1 PLACED (12.420, 10.880) FN; u_inv2"]),
    ("li1_outside", lambda layout: top_shapes(layout, 67, 20).insert(db.Box(30000, 30000, 31000, 31000)), None,
     ["layer 67/20 (li1) differs: XOR of 1 polygon, 1.0000 um2, within (30.000, 30.000) to (31.000, 31.000)"]),
    ("li1_past_pin", lambda layout: top_shapes(layout, 67, 20).insert(db.Box(13450, 12000, 13800, 12170)), None,
     ["layer 67/20 (li1) differs"]),
    ("met5_changed", lambda layout: next(iter(top_shapes(layout, 72, 20).each())).transform(db.Trans(100, 0)), None,
     ["layer 72/20 (met5) is not identical: 1 shape only in the start, 1 only in the result"]),
    ("met5_split", lambda layout: split_met5(layout), None,
     ["layer 72/20 (met5) is not identical"]),
    ("via4_added", lambda layout: top_shapes(layout, 71, 44).insert(db.Box(4400, 14400, 5200, 15200)), None,
     ["layer 71/44 (via4) is not identical"]),
    ("met5_label", lambda layout: top_shapes(layout, 72, 5).insert(db.Text("VGND", db.Trans(12000, 4800))), None,
     ["layer 72/5 (met5 label) texts differ: 0 only in the start, 1 only in the result, such as 'VGND'"]),
    ("new_layer", lambda layout: top_shapes(layout, 66, 15).insert(db.Box(30000, 30000, 31000, 31000)), None,
     ["layer 66/15 (poly short) is in the result GDS only"]),
])
def test_bad_result_fails(start, tmp_path, name, change_layout, change_def, messages):
    result = run(*start, *result_files(tmp_path, change_layout, change_def))
    assert result.returncode == 1
    for message in messages:
        assert f"metal_only: FAILED, {message}" in result.stdout


def move_instance(layout, x, y, step):
    for instance in layout.top_cell().each_inst():
        if instance.cell.name == metal_only_case.INVERTER and instance.trans.disp == db.Vector(x, y):
            instance.trans = db.Trans(db.Vector(step, 0)) * instance.trans
            return
    raise AssertionError(f"no inverter at ({x}, {y})")


def split_met5(layout):
    # The same area as two shapes: an XOR would pass it, a shape-for-shape comparison must not
    shapes = top_shapes(layout, 72, 20)
    shape = next(iter(shapes.each()))
    box = shape.box
    shapes.erase(shape)
    shapes.insert(db.Box(box.left, box.bottom, box.center().x, box.top))
    shapes.insert(db.Box(box.center().x, box.bottom, box.right, box.top))


def test_missing_file_fails(start, tmp_path):
    result = run(*start, tmp_path / "none.def", start[1])
    assert result.returncode == 1
    assert "metal_only: FAILED, no result DEF at" in result.stdout


def test_fault_script_fails_the_check(start, tmp_path):
    result_def, result_gds = result_files(tmp_path)
    moved = subprocess.run([sys.executable, str(ROOT / "tests" / "faults" / "eco_cell_moved.py"), str(result_def),
                            str(result_gds)], capture_output=True, text=True)
    print(moved.stdout, moved.stderr)
    assert moved.returncode == 0
    assert "u_inv0 (sky130_fd_sc_hd__inv_1) moved from (10.120, 10.880) to (10.580, 10.880)" in moved.stdout
    result = run(*start, result_def, result_gds)
    assert result.returncode == 1
    assert "metal_only: FAILED, moved in the DEF: 1 component: u_inv0" in result.stdout
    assert "metal_only: FAILED, layer 67/20 (li1) differs" in result.stdout


def test_selftest_on_small_block(start, tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "metal_only_check.py"), "--selftest",
                             "--start-def", str(start[0]), "--start-gds", str(start[1]), "--jobs", "2",
                             "--out", str(tmp_path / "selftest")], capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert "selftest passed, 6 cases" in result.stdout
