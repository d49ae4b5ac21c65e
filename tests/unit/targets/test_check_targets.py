"""Target check on small hand-made routed folders"""

import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "targets")
SCRIPT = os.path.join(ROOT, "scripts", "check_targets.py")
ITEM = re.compile(r"^check_targets: (\S+) (\S+) (\S+) (PASS|FAIL|INFO)$", re.M)
CHECKED = {"slvt", "utilization", "m7_reserved_tracks", "clk_port_spread", "ring_clk_port_spread"}


def run(folder, *logs):
    environment = dict(os.environ, PLATFORM_DIR=CASES)
    result = subprocess.run([sys.executable, SCRIPT, folder, *logs], capture_output=True, text=True,
                            env=environment)
    items = {name: (figure, limit, verdict) for name, figure, limit, verdict in ITEM.findall(result.stdout)}
    return result.returncode, items, result.stdout


def failed(items):
    return {name for name, (_, _, verdict) in items.items() if verdict == "FAIL"}


@pytest.fixture
def clean(tmp_path):
    folder = tmp_path / "route"
    shutil.copytree(os.path.join(CASES, "clean"), folder)
    return folder


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


# hand-made cases

def test_clean_case_passes():
    code, items, output = run(os.path.join(CASES, "clean"))
    assert code == 0, output
    assert not failed(items)
    assert CHECKED <= {name for name, (_, _, verdict) in items.items() if verdict == "PASS"}
    assert items["slvt"][0] == "25.0%"
    assert items["m7_reserved_tracks"][0] == "0"


def test_slvt_heavy_case_fails():
    code, items, output = run(os.path.join(CASES, "slvt_heavy"))
    assert code == 1
    assert failed(items) == {"slvt"}, output
    assert items["slvt"][0] == "37.5%"


def test_wire_on_reserved_track_fails():
    code, items, output = run(os.path.join(CASES, "m7_reserved"))
    assert code == 1
    assert failed(items) == {"m7_reserved_tracks"}, output
    assert items["m7_reserved_tracks"][0] == "1"
    assert "_000204_" in output


# variants of the clean case

def test_via_on_reserved_track_fails(clean):
    edit(clean / "augite_cfr.def", "NEW M6 ( 2064 3200 ) VIA67", "NEW M6 ( 2128 3200 ) VIA67")
    code, items, _ = run(str(clean))
    assert code == 1
    assert items["m7_reserved_tracks"][0] == "1"


def test_jog_across_reserved_track_fails(clean):
    edit(clean / "augite_cfr.def", "NEW M7 ( 2000 2600 ) ( 2064 * )", "NEW M7 ( 2000 2600 ) ( 2200 * )")
    code, items, _ = run(str(clean))
    assert code == 1
    assert items["m7_reserved_tracks"][0] == "1"


def test_power_strap_on_reserved_track_fails(clean):
    edit(clean / "augite_cfr.def", "( 80 540 ) ( 80 3780 )", "( 16 540 ) ( 16 3780 )")
    code, items, _ = run(str(clean))
    assert code == 1
    assert items["m7_reserved_tracks"][0] == "1"


def test_utilization_over_ceiling_fails(clean):
    memories = "".join("    - u_extra_%d test_ram_16x8 + FIXED ( 5400 %d ) N ;\n" % (index, 540 + 270 * index)
                       for index in range(16))
    edit(clean / "augite_cfr.def", "END COMPONENTS", memories + "END COMPONENTS")
    code, items, _ = run(str(clean))
    assert code == 1
    assert failed(items) == {"utilization"}


def test_port_spread_over_uncertainty_fails(clean):
    edit(clean / "route.log", "393.4 to 406.3 ps", "385.0 to 406.3 ps")
    code, items, _ = run(str(clean))
    assert code == 1
    assert failed(items) == {"clk_port_spread"}
    assert items["clk_port_spread"][0] == "21.3ps"


def test_missing_ring_line_fails(clean):
    edit(clean / "route.log", "route: ring node clock arrival mean 143.1 ps, 139.1 to 147.0 ps over 1 pins\n", "")
    code, items, _ = run(str(clean))
    assert code == 1
    assert {"ring_clk_port_arrival", "ring_clk_port_spread"} <= failed(items)


def test_unparsable_arrival_fails(clean):
    edit(clean / "route.log", "mean 398.4 ps, 393.4 to", "mean 398.4 ps, about 393.4 to")
    code, items, _ = run(str(clean))
    assert code == 1
    assert "clk_port_spread" in failed(items)


def test_frame_buffer_line_short_of_macros_fails(clean):
    edit(clean / "route.log", "479.9 to 487.5 ps over 2 pins", "479.9 to 487.5 ps over 1 pins")
    code, items, _ = run(str(clean))
    assert code == 1
    assert "frame_buffer_arrival" in failed(items)


def test_cell_count_disagreeing_with_the_log_fails(clean):
    edit(clean / "route.log", "cells: 8 placed", "cells: 9 placed")
    code, items, _ = run(str(clean))
    assert code == 1
    assert failed(items) == {"slvt"}


def test_missing_route_log_fails(clean):
    os.remove(clean / "route.log")
    code, items, _ = run(str(clean))
    assert code == 1
    assert failed(items)


def test_logs_named_by_the_caller_pass(clean):
    text = (clean / "route.log").read_text()
    os.remove(clean / "route.log")
    cells = "".join(line for line in text.splitlines(True) if line.startswith("cells:"))
    (clean / "eco.log").write_text(cells)
    (clean / "timing.log").write_text(text.replace(cells, "").replace("route: ", "eco_timing: "))
    code, items, output = run(str(clean), "eco.log", "timing.log")
    assert code == 0, output
    assert CHECKED <= {name for name, (_, _, verdict) in items.items() if verdict == "PASS"}


def test_missing_named_log_fails(clean):
    code, items, _ = run(str(clean), "route.log", "timing.log")
    assert code == 1
    assert failed(items)


def test_missing_def_fails(clean):
    os.remove(clean / "augite_cfr.def")
    code, items, _ = run(str(clean))
    assert code == 1
    assert {"slvt", "utilization", "m7_reserved_tracks"} <= failed(items)


def test_def_without_nets_fails(clean):
    path = clean / "augite_cfr.def"
    text = path.read_text()
    path.write_text(text[:text.index("\nNETS ") + 1] + "END DESIGN\n")
    code, items, _ = run(str(clean))
    assert code == 1
    assert "m7_reserved_tracks" in failed(items)


def test_missing_folder_fails(tmp_path):
    code, items, _ = run(str(tmp_path / "nowhere"))
    assert code == 1
    assert failed(items)
