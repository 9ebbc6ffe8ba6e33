# =============================================================================
# test_check_targets.py
# The target check passes a good layout and fails bad ones
# =============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "check_targets"
CHECK = ROOT / "scripts" / "check_targets.py"


def run_check(def_file, floorplan=CASES / "floorplan.json", level="part", config=CASES / "config.mk"):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--level", level, "--def", str(def_file),
         "--floorplan", str(floorplan), "--config", str(config)],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def run_top(def_file):
    return run_check(def_file, CASES / "floorplan_top.json", "top", CASES / "config_top.mk")


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), str(tmp_path)], check=True)
    for made in tmp_path.iterdir():
        assert made.read_text() == (CASES / made.name).read_text(), made.name


@pytest.mark.parametrize("case", ["good.def", "good_final.def"])
def test_good_layout_passes(case):
    code, output = run_check(CASES / case)
    assert code == 0, output
    assert "FAIL" not in output


def test_fill_stays_out_of_utilization():
    figures = []
    for case in ("good.def", "good_final.def"):
        _, output = run_check(CASES / case)
        figures += [line for line in output.splitlines() if "placed utilization" in line]
    assert len(figures) == 2 and figures[0] == figures[1], figures


def test_good_top_passes():
    code, output = run_top(CASES / "good_top.def")
    assert code == 0, output
    assert "FAIL" not in output


# Each bad case below was seen to fail its named check before it was kept.
@pytest.mark.parametrize("case, failed_check", [
    ("bad_orientation.def", "macro orientation"),
    ("bad_channel.def", "column channels"),
    ("bad_chain_balance.def", "partition scan chain balance"),
    ("bad_pin_side.def", "pins on the spine side"),
    ("bad_layer.def", "routing layers"),
    ("bad_scan_enable.def", "scan enable tree"),
    ("bad_chain_end.def", "partition scan chains traced"),
    ("bad_slvt_share.def", "SLVT share"),
    ("bad_unscannable_flop.def", "flops without a scan twin"),
    ("bad_final_layer.def", "routing layers"),
])
def test_bad_layout_fails(case, failed_check):
    code, output = run_check(CASES / case)
    assert code == 1, output
    failed = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert any(failed_check in line for line in failed), output


# Each top case below was seen to fail its named check, and no other.
@pytest.mark.parametrize("case, failed_check", [
    ("bad_top_channel.def", "north-south channels"),
    ("bad_spine_channel.def", "partition to spine channels"),
    ("bad_scan_port_side.def", "pin sides"),
])
def test_bad_top_fails(case, failed_check):
    code, output = run_top(CASES / case)
    assert code == 1, output
    failed = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert len(failed) == 1 and failed_check in failed[0], output


def test_missing_input_fails(tmp_path):
    code, output = run_check(tmp_path / "absent.def")
    assert code == 1
    assert "FAIL" in output
