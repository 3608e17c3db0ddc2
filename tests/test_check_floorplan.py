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


def test_kept_outline_bound():
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_floorplan import sized_verdict
    assert sized_verdict(47.17, 47.0, 0.167, 1.0)[0]
    assert not sized_verdict(48.2, 47.0, 0.167, 1.0)[0]
    assert not sized_verdict(47.17, 47.0, 0.167)[0]
