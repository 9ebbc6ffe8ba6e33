# =============================================================================
# test_flat_timing.py
# Flat timing verdict on good, bad and missing reports
# =============================================================================

import json
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat_timing"
sys.path.insert(0, str(ROOT / "scripts"))

import flat_timing  # noqa: E402


def session_folder(tmp_path, **changes):
    folder = tmp_path / "session"
    shutil.copytree(CASES / "met", folder)
    for name, edit in changes.items():
        path = folder / f"{name}.rpt"
        if edit is None:
            path.unlink()
        else:
            path.write_text(edit(path.read_text()))
    return folder


def verdict(folder, clocks="propagated"):
    figures = flat_timing.judge(folder, clocks)
    return figures, flat_timing.faults(figures)


# -----------------------------------------------------------------------------
# Parsing
# -----------------------------------------------------------------------------
def test_met_session_passes(tmp_path):
    figures, found = verdict(session_folder(tmp_path))
    assert found == []
    assert figures["setup_wns"] == 12.40
    assert figures["hold_wns"] == 3.10
    assert figures["setup_paths"][0]["slack"] == 12.40
    assert figures["setup_paths"][0]["end"].endswith("root[3]$_DFF_P_")
    assert [path["slack"] for path in figures["setup_paths"]] == [12.40, 598.40]
    assert figures["annotation"]["kinds"] == {"open": 1, "tie": 3}
    assert figures["copies"] == ["u_part0", "u_part1", "u_part2", "u_part3"]
    assert figures["copy_slack"]["u_part3"] == {"setup": 33.30, "hold": 4.40}


def test_negative_slack_fails(tmp_path):
    folder = session_folder(tmp_path,
                            summary=lambda text: text.replace("worst slack min 3.10", "worst slack min -4.20"),
                            hold=lambda text: text.replace("  3.10   slack (MET)", " -4.20   slack (VIOLATED)"))
    figures, found = verdict(folder)
    assert found == ["hold slack -4.20 ps"]


@pytest.mark.parametrize("name", ["summary", "setup", "hold", "annotation", "unannotated", "copies"])
def test_missing_report_fails(tmp_path, name):
    with pytest.raises(flat_timing.ReportError, match="missing"):
        verdict(session_folder(tmp_path, **{name: None}))


@pytest.mark.parametrize("name, edit, message", [
    ("summary", lambda text: text.replace("complete\n", ""), "closing line"),
    ("summary", lambda text: text.replace("worst slack max 12.40", "worst slack max INF"), "no constrained path"),
    ("summary", lambda text: text.replace("tns min 0.00\n", ""), "lacks"),
    ("setup", lambda text: "No paths found.\n", "no timing path"),
    ("hold", lambda text: text.replace("3.10   slack", "5.10   slack"), "differs from the worst slack"),
    ("annotation", lambda text: text.replace("Found 1 partially", "Found one partially"), "partial"),
    ("unannotated", lambda text: text.replace("tie _5932_/L\n", ""), "classified"),
    ("copies", lambda text: text.replace("copy u_part2 82224", "copy u_part2 0"), "u_part2 has no timed"),
    ("copies", lambda text: text.replace("min_delay/hold", "min_delay/held"), "no timed register input"),
    ("copies", lambda text: text.split("copy u_part3")[0], "not \\['u_part0'"),
    ("copies", lambda text: "", "names no copy"),
])
def test_unreadable_report_fails(tmp_path, name, edit, message):
    with pytest.raises(flat_timing.ReportError, match=message):
        verdict(session_folder(tmp_path, **{name: edit}))


def test_unexplained_driver_fails(tmp_path):
    folder = session_folder(tmp_path, unannotated=lambda text: text.replace("tie _5932_/L", "other _5932_/L"))
    figures, found = verdict(folder)
    assert found == ["1 unannotated drivers unexplained, first _5932_/L"]


def test_ideal_clock_net_explained_only_with_ideal_clocks(tmp_path):
    folder = session_folder(tmp_path, unannotated=lambda text: text.replace("tie _5932_/L", "clock clk"))
    assert verdict(folder, "propagated")[1] == ["1 unannotated drivers unexplained, first clk"]
    assert verdict(folder, "ideal")[1] == []


def test_missing_copy_fails(tmp_path):
    folder = session_folder(tmp_path, summary=lambda text: text.replace(" u_part3\n", "\n"),
                            copies=lambda text: text.split("copy u_part3")[0])
    assert verdict(folder)[1] == ["3 partition copies timed, not 4"]


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def platform(tmp_path):
    """A stand-in kit folder with the clock gate arc that the run mends."""
    folder = tmp_path / "platform" / "lib" / "NLDM"
    folder.mkdir(parents=True, exist_ok=True)
    arc = 'timing () {\n  timing_type : combinational_fall;\n  when : "(ENA) + (!ENA * SE)";\n}\n'
    for stem in ("SS", "FF"):
        for vt in ("RVT", "LVT", "SLVT"):
            (folder / f"asap7sc7p5t_SEQ_{vt}_{stem}_nldm_220123.lib").write_text(arc)
    return tmp_path / "platform"


def levels(tmp_path, skip=None):
    for level in ("part", "top"):
        for name in ("layout/final.v", "parasitics/SS.spef", "parasitics/FF.spef"):
            path = tmp_path / level / name
            path.parent.mkdir(parents=True, exist_ok=True)
            if f"{level}/{name}" != skip:
                path.write_text("")


def run(tmp_path, timer):
    code = flat_timing.main(["run", "--part", str(tmp_path / "part"), "--top", str(tmp_path / "top"),
                             "--out", str(tmp_path / "out"), "--timer", timer, "--platform", str(platform(tmp_path))])
    return code, json.loads((tmp_path / "out" / "flat_timing.json").read_text())


def test_six_good_sessions_pass(tmp_path):
    levels(tmp_path)
    code, record = run(tmp_path, f"sh -c 'cp {CASES}/met/*.rpt \"$FLAT_OUT\"' timer")
    assert code == 0
    assert record["verdict"] == "pass"
    assert [(one["mode"], one["corner"]) for one in record["sessions"]] == [
        (mode, corner) for mode in ("func", "shift", "bist") for corner in ("slow", "fast")]
    mended = (tmp_path / "out" / "liberty" / "fast" / "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib").read_text()
    assert "when" not in mended


def test_crashed_session_fails_despite_reports(tmp_path):
    levels(tmp_path)
    code, record = run(tmp_path, f"sh -c 'cp {CASES}/met/*.rpt \"$FLAT_OUT\"; exit 139' timer")
    assert code == 1
    assert all("session ended with 139" in one["faults"][0] for one in record["sessions"])


def test_silent_session_fails(tmp_path):
    levels(tmp_path)
    code, record = run(tmp_path, "true")
    assert code == 1
    assert all(one["faults"] == ["summary.rpt is missing"] for one in record["sessions"])


def test_error_in_log_fails(tmp_path):
    levels(tmp_path)
    code, record = run(tmp_path, f"sh -c 'cp {CASES}/met/*.rpt \"$FLAT_OUT\"; echo \"Error: flat_timing.tcl, 58 STA-1640\"' timer")
    assert code == 1
    assert record["sessions"][0]["faults"] == ["session error: Error: flat_timing.tcl, 58 STA-1640"]


def test_stale_reports_are_not_reused(tmp_path):
    levels(tmp_path)
    assert run(tmp_path, f"sh -c 'cp {CASES}/met/*.rpt \"$FLAT_OUT\"' timer")[0] == 0
    assert run(tmp_path, "true")[0] == 1


def test_missing_parasitics_fail(tmp_path):
    levels(tmp_path, skip="part/parasitics/FF.spef")
    code, record = run(tmp_path, f"sh -c 'cp {CASES}/met/*.rpt \"$FLAT_OUT\"' timer")
    assert code == 1
    assert len(record["sessions"]) == 6
    assert all("missing input" in one["faults"][0] and one["faults"][0].endswith("part/parasitics/FF.spef")
               for one in record["sessions"])
