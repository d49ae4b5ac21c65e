#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets."""

import os
import re
import sys
from collections import defaultdict

ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
LANE_MACROS = 17
SHARED_MACROS = 2
NORTH_ROW = re.compile(r"gen_lane\[\d\]\.u_lane\.(gen_frame\[\d\]\.u_frame|u_values)\.")
UTILIZATION_MAX = 0.80
TOLERANCE = 0.01
PIN_GRID = 0.048


def read_lef_sizes(folder):
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(folder, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "tracks": {},
              "special": []}
    section = None
    body = []
    with open(path) as def_file:
        lines = def_file.read().split("\n")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] == "TRACKS":
            design["tracks"].setdefault(words[-2], []).append(words)
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            design["body_" + section] = body
            section = None
        elif section:
            body.append(line)
    scale = design["units"]

    for statement in statements(design.get("body_COMPONENTS", [])):
        words = statement.replace("(", " ").replace(")", " ").split()
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 1]) / scale, float(words[index + 2]) / scale, words[index + 3], word)
        design["components"][name.replace("\\", "")] = (master, place)

    for statement in statements(design.get("body_PINS", [])):
        words = statement.replace("(", " ").replace(")", " ").split()
        name = words[1].replace("\\", "")
        layer = None
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED"):
                place = (float(words[index + 1]) / scale, float(words[index + 2]) / scale)
        design["pins"][name] = (layer, place)

    for statement in statements(design.get("body_BLOCKAGES", [])):
        words = statement.replace("(", " ").replace(")", " ").split()
        numbers = []
        for index, word in enumerate(words):
            if word == "RECT":
                numbers = [float(value) / scale for value in words[index + 1:index + 5]]
        kind = "LAYER" if "LAYER" in words else "PLACEMENT"
        layer = words[words.index("LAYER") + 1] if kind == "LAYER" else None
        design["blockages"].append((kind, layer, "SOFT" in words, numbers))

    for statement in statements(design.get("body_NETS", [])):
        head = statement.split(";")[0]
        name = head.split()[1].replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        wires = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", head)
        design["nets"][name] = ([(inst.replace("\\", ""), pin) for inst, pin in connections], set(wires))

    for statement in statements(design.get("body_SPECIALNETS", [])):
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+ SHAPE \w+\s+([^N;]*)", statement):
            points = [float(value) / scale for value in re.findall(r"-?\d+", rest)]
            design["special"].append((layer, float(width) / scale, points))
    return design


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def setting(name):
    with open("flow/config.mk") as config:
        match = re.search(r"^export %s \??= (\S+)" % name, config.read(), re.M)
    return match.group(1) if match else None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED.def")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    sizes = read_lef_sizes(os.path.join(platform, "lef"))
    design = read_def(sys.argv[1])
    halo = float(setting("MACRO_HALO"))
    failures = []

    def check(label, passed, detail):
        print("%-11s %s  %s" % (label, "pass" if passed else "FAIL", detail))
        if not passed:
            failures.append(label)

    die = [value / design["units"] for value in design["die"]]
    rows = []
    for words in design["rows"]:
        x, y = float(words[3]) / design["units"], float(words[4]) / design["units"]
        count = int(words[7])
        step = float(words[11]) / design["units"]
        height = sizes[words[2]][1] if words[2] in sizes else 0.27
        rows.append((x, y, x + count * step, y + height))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # outline and utilization
    aspect = float(setting("CORE_ASPECT_RATIO"))
    check("outline", abs(core_width / core_height - aspect) < TOLERANCE,
          "core %.2f x %.2f um, %.3f to 1" % (core_width, core_height, core_width / core_height))
    frozen = (float(setting("CORE_WIDTH")), float(setting("CORE_HEIGHT")))
    check("frozen outline", abs(core_width - frozen[0]) < 1e-3 and abs(core_height - frozen[1]) < 1e-3,
          "core %.3f x %.3f um against the frozen %.3f x %.3f um" % (core_width, core_height, *frozen))
    macros = {}
    cells = []
    cell_area = 0.0
    for name, (master, place) in design["components"].items():
        if master not in sizes or place is None:
            continue
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (place[0], place[1], place[0] + width, place[1] + height)
        if master.startswith("fake"):
            macros[name] = (master, box, ORIENTATION[place[2]], place[3])
        else:
            cells.append((name, master, box))
            cell_area += width * height
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _, _ in macros.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    start = float(setting("CORE_UTILIZATION")) / 100
    check("utilization", start <= utilization <= UTILIZATION_MAX,
          "%.1f%% of the core (cells and taps %.0f um2, memories %.0f um2), started at %.0f%%"
          % (100 * utilization, cell_area, macro_area, 100 * start))
    unplaced = [name for name, (master, place) in design["components"].items() if place is None]
    check("placed", not unplaced, "%d cells unplaced" % len(unplaced))

    # memories
    # The frame buffers and the values stand along the north edge, the others along the south
    # edge, mirrored about the east-west axis.
    lanes = int(os.environ.get("LANES") or setting("LANES"))
    expected_macros = LANE_MACROS * lanes + SHARED_MACROS
    check("macros", len(macros) == expected_macros,
          "%d memories, %d expected for %d lane%s" % (len(macros), expected_macros, lanes, "s" if lanes > 1 else ""))
    midline = (core[1] + core[3]) / 2
    wrong = []
    loose = []
    for name, (master, box, orientation, status) in sorted(macros.items()):
        if status != "FIXED":
            loose.append(name)
        north = bool(NORTH_ROW.match(name))
        frame = re.match(r"gen_lane\[(\d)\]\.u_lane\.gen_frame\[(\d)\]", name)
        if frame:
            expected = ["MY", "R0"][int(frame.group(2)) // 4]
            if orientation != expected:
                wrong.append("%s %s, not %s" % (name, orientation, expected))
        elif orientation not in (("MY", "R0") if north else ("R180", "MX")):
            wrong.append("%s %s in the %s row" % (name, orientation, "north" if north else "south"))
        edge = box[3] if north else box[1]
        target = core[3] if north else core[1]
        stacked = any(abs(edge - (other[1] if north else other[3])) < PIN_GRID and
                      other[0] < box[2] and box[0] < other[2]
                      for _, other, _, _ in macros.values() if other != box)
        if abs(edge - target) >= PIN_GRID and not stacked:
            loose.append("%s %.2f um off its edge" % (name, abs(edge - target)))
        if (box[1] > midline) != north:
            wrong.append("%s in the wrong half" % name)
    check("orientation", not wrong, "; ".join(wrong[:4]) or
          "frame buffers face each other in pairs, south row mirrored")
    check("flush", not loose, "; ".join(loose[:4]) or
          "every memory stands on its core edge, stacked memories abut, within one M4 track")
    west = min(box[0] for _, box, _, _ in macros.values())
    check("west edge", abs(west - core[0]) < TOLERANCE, "westmost memory %.3f um from the core edge" % (west - core[0]))
    band_bottom = max([box[3] for _, box, _, _ in macros.values() if box[1] < midline] or [core[1]])
    band_top = min([box[1] for _, box, _, _ in macros.values() if box[1] > midline] or [core[3]])

    # keep-outs
    intruders = []
    for name, master, box in cells:
        for macro_name, (_, macro_box, _, _) in macros.items():
            grown = (macro_box[0] - halo + TOLERANCE, macro_box[1] - halo + TOLERANCE,
                     macro_box[2] + halo - TOLERANCE, macro_box[3] + halo - TOLERANCE)
            if overlaps(box, grown):
                intruders.append("%s in %s's halo" % (name, macro_name))
                break
    check("halos", not intruders, "; ".join(intruders[:3]) or "no cell within %.2f um of a memory" % halo)
    narrow = [row for row in rows if row[2] - row[0] < 14.0]
    check("rows", not narrow, "%d row pieces under 14 um" % len(narrow))
    reserves = [numbers for kind, _, _, numbers in design["blockages"] if kind == "PLACEMENT"]
    reserve_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in reserves)
    inside = [name for name, _, box in cells for reserve in reserves if overlaps(box, reserve)]
    check("reserve", reserve_area >= 590 and not inside,
          "placement blockage of %.0f um2 beside the kernel spectra, %d cells inside" % (reserve_area, len(inside)))

    # pins
    misplaced = []
    layers = set()
    for name, (layer, place) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            misplaced.append(name + " unplaced")
            continue
        layers.add(layer)
        x, y = place
        base = name.split("[")[0]
        if base.startswith("map_") or base in ("clk", "rst_n"):
            edge = "west"
        elif base.startswith("cp_"):
            edge = "east"
        elif base.startswith(("ring_", "scan_")):
            edge = "south"
        else:
            continue
        at = {"west": abs(x - die[0]) < 1, "east": abs(x - die[2]) < 1, "south": abs(y - die[1]) < 1}[edge]
        if not at:
            misplaced.append("%s off the %s edge" % (name, edge))
        if base.startswith(("map_", "cp_")) and not band_bottom < y < band_top:
            misplaced.append("%s outside the band between the memory rows" % name)
        if base == "clk" and abs(y - midline) > 2:
            misplaced.append("clk %.1f um from the midline" % (y - midline))
        if edge == "south" and abs(x - (die[0] + die[2]) / 2) > 40:
            misplaced.append("%s %.1f um from the centre" % (name, x - (die[0] + die[2]) / 2))
    check("pins", not misplaced, "; ".join(misplaced[:4]) or "%d pins on their edges, the lane's in the band" % len(design["pins"]))

    # routing layers
    signal_layers = "%s-%s" % (setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER"))
    high = set()
    for name, (_, wires) in design["nets"].items():
        high |= wires & {"M8", "M9", "Pad"}
    check("layers", signal_layers.endswith("-M7") and not high and layers <= {"M4", "M5"},
          "signals on %s, pins on %s%s" % (signal_layers, " ".join(sorted(layers)),
                                           ", wires on " + " ".join(sorted(high)) if high else ""))

    # M7 reservation
    tracks = [words for words in design["tracks"].get("M7", []) if words[1] == "X"]
    if tracks:
        start, count, step = float(tracks[0][2]), int(tracks[0][4]), float(tracks[0][6])
        reserved = [(start + index * step) / design["units"] for index in range(0, count, 3)]
        obstructions = sorted(numbers for kind, layer, _, numbers in design["blockages"] if layer == "M7")
        covered = 0
        for x in reserved:
            if any(box[0] <= x <= box[2] and box[1] <= die[1] + TOLERANCE and box[3] >= die[3] - TOLERANCE
                   for box in obstructions):
                covered += 1
        crossing = 0
        straps = 0
        for layer, width, points in design["special"]:
            if layer != "M7" or width <= 0 or len(points) < 2:
                continue
            straps += 1
            track = (points[0] * design["units"] - start) / step
            if abs(track - round(track)) > 0.01 or round(track) % 3 == 0:
                crossing += 1
        check("m7", covered == len(reserved) and crossing == 0,
              "%d of %d kept tracks obstructed over the die, %d of %d grid straps off the free tracks"
              % (covered, len(reserved), crossing, straps))
    else:
        check("m7", False, "the DEF has no M7 tracks")

    # thresholds
    slvt = sum(1 for name, master, box in cells if master.endswith("_SL"))
    registers = [master for name, master, box in cells if re.match(r"(DFF|SDF|ICG)", master)]
    other = [master for master in registers if not master.endswith("_R")]
    check("vt", slvt <= 0.25 * len(cells) and not other,
          "SLVT %.1f%% of %d cells, %d flops and clock gates off RVT" % (100.0 * slvt / len(cells), len(cells), len(other)))

    # scan
    flops = defaultdict(int)
    for name, (master, place) in design["components"].items():
        if re.match(r"(DFF|SDF)", master):
            flops[master.split("_")[0]] += 1
    plain = {master: count for master, count in flops.items() if master.startswith("DFF") and not master.startswith("DFFASR")}
    scan_flops = sum(count for master, count in flops.items() if master.startswith("SDF"))
    check("scan flops", not plain, "%d scan flops, plain flops left: %s" % (scan_flops, plain or "none"))
    driver = {}
    for net, (connections, _) in design["nets"].items():
        for inst, pin in connections:
            driver[(inst, pin)] = net
    enable_pins = set()
    waiting = [("scan_en", 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, ([], set()))[0]:
            master = design["components"].get(inst, ("", None))[0]
            if pin == "A" and master.startswith(("BUF", "INV")) and (inst, "Y") in driver:
                waiting.append((driver[(inst, "Y")], inversions + master.startswith("INV")))
            elif pin == "SE" and inversions % 2 == 0:
                enable_pins.add(inst)
    missing = [name for name, (master, _) in design["components"].items()
               if (master.startswith("SDF") or master.startswith("ICG")) and name not in enable_pins]
    check("scan_en", not missing, "%d scan flops and clock gates off scan_en%s"
          % (len(missing), ": " + ", ".join(missing[:3]) if missing else ""))
    stitched = sum(1 for connections, _ in design["nets"].values() for _, pin in connections if pin == "SI")
    print("%-11s %s  %d of %d scan inputs connected; the 12 chains are stitched after placement"
          % ("chains", "not checked", stitched, scan_flops))

    print("%d checks failed" % len(failures) if failures else "floorplan checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
