# GDS merge on bad layouts

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "gds_merge_bad"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"


def merge(def_file, lefs, gds_files, out_file):
    command = ["klayout", "-zz", "-r", str(ROOT / "scripts" / "gds_merge.py"),
               "-rd", f"def_file={def_file}", "-rd", f"out_file={out_file}",
               "-rd", f"layer_file={PLATFORM / 'sky130hd.lyt'}",
               "-rd", "lef_files=" + " ".join(str(path) for path in lefs),
               "-rd", "gds_files=" + " ".join(str(path) for path in gds_files)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result


@pytest.mark.parametrize("case, message", [
    ("unrouted.def", "gds: the routed wires or their vias are missing"),
    ("no_macro_layout.def", "placed cells have no layout in the GDS files, such as sky130_sram_1kbyte_1rw1r_32x256_8"),
])
def test_merge_fails_on_bad_layout(tmp_path, case, message):
    lefs = [PLATFORM / "lef" / "sky130_fd_sc_hd.tlef", PLATFORM / "lef" / "sky130_fd_sc_hd_merged.lef",
            KIT / "sky130_sram_macros" / "lef" / "sky130_sram_1kbyte_1rw1r_32x256_8.lef"]
    cells = KIT / "sky130_fd_sc_hd" / "gds" / "sky130_fd_sc_hd.gds"
    result = merge(CASES / case, lefs, [cells], tmp_path / "bad.gds")
    assert result.returncode == 1
    assert message in result.stdout
    assert not (tmp_path / "bad.gds").exists()
