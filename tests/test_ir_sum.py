# =============================================================================
# test_ir_sum.py
# The drop sum passes good levels and fails bad or missing ones
# =============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ir_sum"
CHECK = ROOT / "scripts" / "ir_sum.py"


def run_check(partition, top):
    result = subprocess.run([sys.executable, str(CHECK), "--partition", str(partition), "--top", str(top)],
                            capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode, result.stdout, failed


@pytest.mark.parametrize("partition", ["part_good.json", "part_ir"])
def test_good_levels_pass(partition):
    code, output, failed = run_check(CASES / partition, CASES / "top_good.json")
    assert code == 0, output
    assert not failed


# Each bad input below was seen to fail the check before this test was kept.
@pytest.mark.parametrize("partition, top, failed_item", [
    ("part_over_share.json", "top_good.json", "VDD partition share"),
    ("part_good.json", "top_over_sum.json", "VDD top share"),
    ("part_over_share.json", "top_over_sum.json", "VDD drop over both levels"),
    ("part_good.json", "top_no_vss.json", "VSS top share"),
    ("part_good.json", "top_not_run.json", "top drop read"),
    ("part_good.json", "truncated.json", "top drop read"),
    ("absent.json", "top_good.json", "partition drop read"),
])
def test_bad_levels_fail(partition, top, failed_item):
    code, output, failed = run_check(CASES / partition, CASES / top)
    assert code == 1, output
    assert any(failed_item in line for line in failed), output
