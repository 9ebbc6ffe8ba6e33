# =============================================================================
# test_bist_map.py
# The self-test map document and its generator
# =============================================================================

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
GENERATOR = ROOT / "scripts" / "bist_map.py"
DOC = ROOT / "doc" / "bist_map.rst"

MACRO_NAMES = [f"u_store.g_bank[{bank}].g_slice[{slice_index}].u_sram.u_macro"
               for bank in range(2) for slice_index in range(3)]


def run(*arguments):
    result = subprocess.run([sys.executable, str(GENERATOR), *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout


def changed_rtl(tmp_path, name, old, new):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    text = (rtl / name).read_text()
    assert text.count(old) == 1, old
    (rtl / name).write_text(text.replace(old, new))
    return rtl


# -----------------------------------------------------------------------------
# Small layout of both levels
# -----------------------------------------------------------------------------
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_layout(folder, ring_ids=(1, 4, 2, 3), ring=("spine", "u_part2", "u_part3", "u_part0"),
                 slots=(0, 1, 2, 3, 4, 5), macros=MACRO_NAMES, from_spine=()):
    """Partition and top DEF, netlists and partition map in the scan rules' names."""
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["VERSION 5.8 ;", "DESIGN alcyone_part ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 200000 300000 ) ;", f"COMPONENTS {len(macros) * 3} ;"]
    netlist = ["module alcyone_part (clk, d, ring_in, ring_out);", " input clk;", " input d;",
               " input [1:0] ring_in;", " output [1:0] ring_out;"]
    reads = []
    for index, macro in enumerate(macros):
        wrapper = macro.rsplit(".", 1)[0]
        capture = f"{wrapper}.capture[0]$_DFF_P_"
        gate = f"{wrapper}.u_collar_ce.g_bit[0].u_gate"
        lines.append(f"    - {escaped(macro)} fakeram_256x128 + FIXED ( {10000 * index} 5000 ) N ;")
        lines.append(f"    - {escaped(gate)} AO22x1_ASAP7_75t_R + PLACED ( {10000 * index} 4000 ) N ;")
        lines.append(f"    - {escaped(capture)} SDFHx1_ASAP7_75t_R + PLACED ( {10000 * index} 3000 ) N ;")
        netlist += [f" fakeram_256x128 \\{macro}  (.rd_out({{read_{index}_1, read_{index}_0}}), .clk(clk), .ce_in(d));",
                    f" SDFHx1_ASAP7_75t_R \\{capture}  (.CLK(clk), .D(read_{index}_0), .SE(d), .SI(d), "
                    f".QN(captured_{index}));",
                    f" BUFx2_ASAP7_75t_R u_compare_{index} (.A(captured_{index}), .Y(mismatch_{index}));"]
        reads.append({"flop": capture, "register": capture.split("$")[0], "macros": [{"macro": macro, "bit": 0}],
                      "flops": [], "others": [], "chain": index % 2, "position": index,
                      "in_parity": 0, "out_parity": 0})
    reads.append({"flop": "u_data.g_rotation[0].word_q[0]$_DFF_P_", "register": "u_data.g_rotation[0].word_q[0]",
                  "macros": [{"macro": macros[0], "bit": 1}, {"macro": macros[3 % len(macros)], "bit": 1}],
                  "flops": ["u_store.read_bank_data[0]$_DFF_P_", "u_store.read_bank_data[1]$_DFF_P_"],
                  "others": [], "chain": 0, "position": 9, "in_parity": 0, "out_parity": 0})
    for slot in sorted(set(slots[:len(macros)])):
        inputs = [f"mismatch_{index}" for index in range(len(macros)) if slots[index] == slot]
        if len(inputs) == 1:
            netlist.append(f" BUFx2_ASAP7_75t_R u_any_{slot} (.A({inputs[0]}), .Y(any_{slot}));")
        else:
            netlist.append(f" OR2x2_ASAP7_75t_R u_any_{slot} (.A({inputs[0]}), .B({inputs[1]}), .Y(any_{slot}));")
        netlist.append(f" SDFHx1_ASAP7_75t_R \\u_bist.fail[{slot}]$_DFF_P_  (.CLK(clk), .D(any_{slot}), .SE(d), "
                       f".SI(d), .QN(failed_{slot}));")
    lines += ["END COMPONENTS", "END DESIGN"]
    netlist += [" assign ring_out = ring_in;", "endmodule"]
    (folder / "alcyone_part.def").write_text("\n".join(lines) + "\n")
    (folder / "alcyone_part.v").write_text("\n".join(netlist) + "\n")
    (folder / "alcyone_part.json").write_text(json.dumps(
        {"level": "alcyone_part", "outputs": ["ring_out[0]", "ring_out[1]"], "chains": [], "reads": reads,
         "capture_set": [], "failures": []}))

    origins = {"u_part0": (2000, 2000), "u_part1": (260000, 2000), "u_part2": (2000, 310000),
               "u_part3": (260000, 310000)}
    lines = ["VERSION 5.8 ;", "DESIGN alcyone_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 470000 620000 ) ;", "COMPONENTS 4 ;"]
    lines += [f"    - {name} alcyone_part + FIXED ( {x} {y} ) N ;" for name, (x, y) in origins.items()]
    lines += ["END COMPONENTS", "END DESIGN"]
    (folder / "alcyone_top.def").write_text("\n".join(lines) + "\n")
    netlist = ["module alcyone_top (clk, d);", " input clk;", " input d;",
               " SDFHx1_ASAP7_75t_R \\u_ring_spine.head[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(d), .SI(d), .QN(head));",
               " TIEHIx1_ASAP7_75t_R u_one (.H(one));", " TIELOx1_ASAP7_75t_R u_zero (.L(zero));"]
    order = list(ring) + [name for name in origins if name not in ring]
    for position, name in enumerate(order[1:], start=1):
        ahead = "head" if order[position - 1] == "spine" or name in from_spine else f"ring_{order[position - 1]}"
        node = ring_ids[int(name[-1])]
        tie = ", ".join("one" if node >> bit & 1 else "zero" for bit in (2, 1, 0))
        netlist.append(f" alcyone_part {name} (.clk(clk), .d(d), .ring_id({{{tie}}}), "
                       f".ring_in({{{ahead}, {ahead}}}), .ring_out({{ring_{name}_1, ring_{name}}}));")
    netlist.append("endmodule")
    (folder / "alcyone_top.v").write_text("\n".join(netlist) + "\n")
    return folder


# -----------------------------------------------------------------------------
# Committed document
# -----------------------------------------------------------------------------
def test_document_matches_rtl():
    code, output = run("--check", "--out", DOC)
    assert code == 0, output


def test_document_reads_the_layout():
    first = DOC.read_text().splitlines()[0]
    assert first.startswith(".. Generated by scripts/bist_map.py from the netlists written from")
    assert ".def" in first


def test_document_names_every_macro():
    text = DOC.read_text()
    for part in range(4):
        for slot, macro in enumerate(MACRO_NAMES):
            row = (f"   * - ``u_part{part}``\n     - ``{macro[len('u_store.'):]}``\n")
            assert row in text, (part, macro)
    assert "``u_data.g_rotation[0].word_q`` bits 0 to 42" in text


def test_changed_rtl_fails(tmp_path):
    rtl = changed_rtl(tmp_path, "alcyone_part.sv", "(ring_addr == 3'd0) ? RING_W'(fail_ring)",
                      "(ring_addr == 3'd1) ? RING_W'(fail_ring)")
    code, output = run("--check", "--out", DOC, "--rtl", rtl)
    assert code == 1, output
    assert "differs from the RTL" in output


def test_unreadable_rtl_fails(tmp_path):
    rtl = changed_rtl(tmp_path, "alcyone_part.sv", "qrd_ring_node u_ring", "qrd_ring_nodes u_ring")
    code, output = run("--check", "--out", DOC, "--rtl", rtl)
    assert code == 1, output


def test_check_without_layout_needs_the_generated_line(tmp_path):
    doc = tmp_path / "map.rst"
    doc.write_text("\n".join(DOC.read_text().splitlines()[1:]) + "\n")
    code, output = run("--check", "--out", doc)
    assert code == 1, output


# -----------------------------------------------------------------------------
# Generator on a small layout
# -----------------------------------------------------------------------------
def test_small_layout(tmp_path):
    layout = write_layout(tmp_path / "layout")
    doc = tmp_path / "map.rst"
    code, output = run("--layout", layout, "--out", doc, "--source", "the small layout")
    assert code == 0, output
    text = doc.read_text()
    assert text.startswith(".. Generated by scripts/bist_map.py from the small layout, from those DEFs and from the RTL.")
    assert "   * - ``u_part1``\n     - South-east\n     - 260.000, 2.000\n     - N\n     - 4\n     - 4\n" in text
    assert "through ``u_part2``, ``u_part3``, ``u_part0``, ``u_part1`` and back" in " ".join(text.split())
    assert ("   * - ``g_bank[1].g_slice[0].u_sram.u_macro``\n     - 1\n     - 0\n     - 30.000, 5.000\n"
            "     - N\n     - 1\n     - 1\n     - 1\n     - 3\n") in text
    code, output = run("--layout", layout, "--out", doc, "--source", "the small layout", "--check")
    assert code == 0, output


# Each layout below was seen to fail the generator before this test was kept.
def test_changed_ring_node(tmp_path):
    doc = tmp_path / "map.rst"
    assert run("--layout", write_layout(tmp_path / "good"), "--out", doc, "--source", "x")[0] == 0
    code, output = run("--layout", write_layout(tmp_path / "changed", ring_ids=(1, 4, 2, 5)),
                       "--out", doc, "--source", "x", "--check")
    assert code == 1, output
    assert "does not match the layout" in output


@pytest.mark.parametrize("change, message", [
    ({"from_spine": ("u_part1",)}, "the ring enters 2 partition copies from the spine"),
    ({"slots": (0, 1, 2, 3, 4, 4)}, "the fail flags are not one for each macro"),
    ({"macros": MACRO_NAMES[:5]}, "5 macros in the partition DEF"),
])
def test_changed_layout_fails(tmp_path, change, message):
    code, output = run("--layout", write_layout(tmp_path / "changed", **change), "--out", tmp_path / "map.rst",
                       "--source", "x")
    assert code == 1, output
    assert message in output, output


def test_missing_layout_file(tmp_path):
    layout = write_layout(tmp_path / "layout")
    (layout / "alcyone_top.v").unlink()
    code, output = run("--layout", layout, "--out", tmp_path / "map.rst", "--source", "x")
    assert code == 1, output
