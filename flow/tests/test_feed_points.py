# ----------------------------------------------------------------------
# test_feed_points.py: supply feed points of the IR analysis
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "scripts" / "feed_points.py"
COMMITTED = ROOT / "signoff" / "brisk_pkf.feed.toml"


def check(path):
    return subprocess.run([sys.executable, str(SCRIPT), "--check", str(path)],
                          capture_output=True, text=True)


def test_committed_points_are_current():
    result = check(COMMITTED)
    assert result.returncode == 0, result.stderr


def test_moved_point_fails(tmp_path):
    stale = tmp_path / "feed.toml"
    stale.write_text(COMMITTED.read_text().replace('["M9", 20.440, 20.000]', '["M9", 20.440, 21.000]', 1))
    result = check(stale)
    assert result.returncode != 0
    assert "differs" in result.stderr


def test_missing_file_fails(tmp_path):
    result = check(tmp_path / "none.toml")
    assert result.returncode != 0


def test_no_point_in_keepout():
    text = COMMITTED.read_text()
    for line in text.splitlines():
        if not line.startswith("sources."):
            continue
        for entry in line.split("[")[2:]:
            x, y = (float(value) for value in entry.split("]")[0].split(",")[1:3])
            assert not (x < 65.016 and 94.770 < y < 176.310)
