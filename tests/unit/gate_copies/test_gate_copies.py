"""Rewiring and folding of clock gate copies on small hand-made netlists"""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "gate_copies")
SCRIPT = os.path.join(ROOT, "scripts", "merge_gate_copies.py")


def run(tmp_path, case):
    rewired, folded = tmp_path / "rewired.v", tmp_path / "folded.v"
    result = subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, case), "--rewired", str(rewired),
                             "--folded", str(folded), "--top", "top"], capture_output=True, text=True)
    texts = [path.read_text() if path.exists() else None for path in (rewired, folded)]
    return result.returncode, texts[0], texts[1], result.stdout + result.stderr


def test_copy_is_rewired_and_folded(tmp_path):
    status, rewired, folded, output = run(tmp_path, "copies.v")
    assert status == 0, output
    assert "1 copies of 1 clock gates" in output
    copy = rewired[rewired.index("u_icg_east_south_1"):]
    assert ".ENA(en)" in copy[:copy.index(";")]
    assert "u_icg_east_south_1" not in folded
    assert "\\r1  (.D(d),\n    .QN(q1),\n    .CLK(gclk));" in folded
    assert "gclk_copy)" not in folded


def test_copy_on_another_clock_is_refused(tmp_path):
    status, rewired, folded, output = run(tmp_path, "foreign_clock.v")
    assert status != 0
    assert "is no copy of u_gate.u_icg" in output
    assert rewired is None and folded is None


def test_netlist_without_copies_is_refused(tmp_path):
    netlist = tmp_path / "plain.v"
    text = open(os.path.join(CASES, "copies.v")).read()
    netlist.write_text(text.replace("u_icg_east_south_1", "u_other"))
    result = subprocess.run([sys.executable, SCRIPT, str(netlist), "--rewired", str(tmp_path / "r.v"),
                             "--folded", str(tmp_path / "f.v"), "--top", "top"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "no clock gate copies" in result.stdout + result.stderr
