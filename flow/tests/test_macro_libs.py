# ----------------------------------------------------------------------
# test_macro_libs.py: SRAM Liberty views without power
# ----------------------------------------------------------------------

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "scripts" / "macro_libs.py"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


def run(kit, output):
    return subprocess.run([sys.executable, str(SCRIPT), "--kit", str(kit), "--output", str(output)],
                          capture_output=True, text=True)


def test_power_removed_timing_kept(tmp_path):
    result = run(KIT, tmp_path)
    assert result.returncode == 0, result.stderr
    for name in ("fakeram7_256x256", "fakeram_256x128", "fakeregfile_64x64"):
        kit_text = (KIT / f"{name}.lib").read_text()
        text = (tmp_path / f"{name}.lib").read_text()
        assert not re.search(r"^\s*(internal_power\s*\(|cell_leakage_power\s*:)", text, re.MULTILINE)
        for word in ("timing()", "cell_rise", "rise_constraint", "capacitance", "pin(", "bus("):
            assert text.count(word) == kit_text.count(word), (name, word)


def test_view_without_power_fails(tmp_path):
    kit = tmp_path / "kit"
    kit.mkdir()
    for name in ("fakeram7_256x256", "fakeram_256x128", "fakeregfile_64x64"):
        (kit / f"{name}.lib").write_text("library(x) {\n  cell(y) {\n    area : 1;\n  }\n}\n")
    result = run(kit, tmp_path / "out")
    assert result.returncode != 0
    assert "no internal_power group" in result.stderr


def test_missing_view_fails(tmp_path):
    result = run(tmp_path, tmp_path / "out")
    assert result.returncode != 0
    assert "no Liberty view" in result.stderr
