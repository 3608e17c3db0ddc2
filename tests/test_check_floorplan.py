# Floorplan check on a bad floorplan

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_check_fails_on_bad_floorplan():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--selftest"],
                            capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0, result.stdout[-2000:]
