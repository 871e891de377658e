# ----------------------------------------------------------------------
# test_def_paths.py: DEF path splitting before streaming
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "scripts" / "def_paths.py"
CASES = ROOT / "tests" / "cases"


def run(source, target):
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)],
                          capture_output=True, text=True)


def test_stub_after_inner_point_is_split(tmp_path):
    target = tmp_path / "out.def"
    result = run(CASES / "def_paths_stub.def", target)
    assert result.returncode == 0, result.stderr
    assert target.read_text() == (CASES / "def_paths_stub.expect.def").read_text()
    assert "4 paths split" in result.stdout


def test_unknown_item_fails(tmp_path):
    result = run(CASES / "def_paths_bad_token.def", tmp_path / "out.def")
    assert result.returncode != 0
    assert "unknown item 'MASK'" in result.stderr
