# =============================================================================
# test_pin_map.py
# Tests of the pin map generator
# =============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pin_map"
SCRIPT = ROOT / "scripts" / "pin_map.py"


def run(def_file, out):
    return subprocess.run([sys.executable, str(SCRIPT), str(def_file), "--out", str(out)],
                          capture_output=True, text=True)


def rows(text):
    cells = []
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("* - "):
            cells.append([line[4:]])
        elif line.startswith("- ") and cells:
            cells[-1].append(line[2:])
    return cells


def test_buses_edges_and_layers(tmp_path):
    out = tmp_path / "pins.rst"
    result = run(CASES / "small.def", out)
    assert result.returncode == 0, result.stderr
    table = {(r[0], r[3]): r for r in rows(out.read_text()) if r[0].startswith("``")}
    assert table[("``data``", "south")][1:3] == ["1:0", "in"]
    assert table[("``data``", "south")][4] == "M5, M7"
    assert table[("``clk``", "south")][5] == "10.000"
    assert table[("``done``", "north")][2] == "out"
    assert table[("``side``", "east")][4] == "M4"
    assert "20.000 x 30.000 um outline" in out.read_text()


def test_supply_straps(tmp_path):
    out = tmp_path / "pins.rst"
    assert run(CASES / "small.def", out).returncode == 0
    supply = [r for r in rows(out.read_text()) if r[0] == "VDD"]
    assert supply == [["VDD", "M9", "2", "vertical", "1.600", "5.400", "7.300 to 12.700"]]


def test_unplaced_pin_fails(tmp_path):
    out = tmp_path / "pins.rst"
    result = run(CASES / "unplaced.def", out)
    assert result.returncode == 1
    assert "done has no placed shape" in result.stderr
    assert not out.exists()


def test_missing_pins_section_fails(tmp_path):
    bad = tmp_path / "empty.def"
    bad.write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10 10 ) ;\n")
    result = run(bad, tmp_path / "pins.rst")
    assert result.returncode == 1
    assert "no PINS section" in result.stderr
