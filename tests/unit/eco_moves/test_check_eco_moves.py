"""ECO move check on a small hand-made layout and edited copies of it"""

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "eco_moves")
SCRIPT = os.path.join(ROOT, "scripts", "check_eco_moves.py")
FROZEN = os.path.join(CASES, "frozen.def")
LEF = os.path.join(CASES, "cells.lef")


def run(eco):
    result = subprocess.run([sys.executable, SCRIPT, FROZEN, str(eco), "--lef", LEF],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def edited(tmp_path, *changes):
    text = open(FROZEN).read()
    for old, new in changes:
        assert old in text
        text = text.replace(old, new)
    path = tmp_path / "eco.def"
    path.write_text(text)
    return path


def faults(output):
    return re.findall(r"^check_eco_moves: FAIL (.+)$", output, re.M)


NEW_CELLS = ("END COMPONENTS",
             "    - eco_0 INVx2_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;\n"
             "    - eco_1 INVx1_ASAP7_75t_R + PLACED ( 8540 1000 ) N ;\nEND COMPONENTS")


def test_unchanged_layout_passes():
    code, output = run(FROZEN)
    assert code == 0, output
    assert "0 moved, 0 resized, 0 removed, 0.00%" in output


def test_new_cells_refill_and_one_removed_cell_pass(tmp_path):
    eco = edited(tmp_path, NEW_CELLS,
                 ("    - gate_7 INVx1_ASAP7_75t_R + PLACED ( 4780 1000 ) N ;\n", ""),
                 ("FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 6508 1000 )", "FILLER_9 FILLER_ASAP7_75t_R + PLACED ( 6616 1000 )"))
    code, output = run(eco)
    assert code == 0, output
    assert "0 moved, 0 resized, 1 removed, 2.50% against 3%" in output
    assert "2 new cells" in output


def test_two_changed_cells_fail(tmp_path):
    eco = edited(tmp_path, NEW_CELLS,
                 ("gate_3 INVx1_ASAP7_75t_R + PLACED ( 2620 1000 )", "gate_3 INVx1_ASAP7_75t_R + PLACED ( 2674 1000 )"),
                 ("gate_12 INVx1_ASAP7_75t_R", "gate_12 INVx2_ASAP7_75t_R"))
    code, output = run(eco)
    assert code == 1
    assert "1 moved, 1 resized, 0 removed, 5.00%" in output
    assert faults(output) == ["2 standard cells changed, 5.00% of 40, over 3%"]


def test_moved_pin_fails(tmp_path):
    eco = edited(tmp_path, ("+ PLACED ( 20000 5000 ) W", "+ PLACED ( 20000 5048 ) W"))
    code, output = run(eco)
    assert code == 1
    assert faults(output) == ["pin out moved, changed or went"]


def test_moved_or_turned_memory_fails(tmp_path):
    for place in ("( 10054 10000 ) N", "( 10000 10000 ) FN"):
        eco = edited(tmp_path, ("( 10000 10000 ) N", place))
        code, output = run(eco)
        assert code == 1
        assert faults(output) == ["memory memory moved, turned or went"]


def test_changed_outline_fails(tmp_path):
    eco = edited(tmp_path, ("( 20000 20000 )", "( 20000 20270 )"))
    code, output = run(eco)
    assert code == 1
    assert faults(output) == ["die area changed from ( 0 0 ) ( 20000 20000 ) to ( 0 0 ) ( 20000 20270 )"]
