#!/usr/bin/env python3
"""Hold a routed stage folder to the targets that sign-off does not measure."""

import bisect
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import UTILIZATION_MAX  # noqa: E402

SLVT_MAX = 0.25
RESERVED_EVERY = 3

# The chip balances its clock to one arrival at our port registers, and the 21 ps of setup
# uncertainty in the port budgets is the only allowance for a spread between them. A wider
# spread spends time of the mapper, the inserter or the ring on the other side of the port.
PORT_SPREAD_MAX = 21.0

# The ring node's line covers every flop of the node, which holds the ring port registers, so
# its spread bounds theirs from above.
ARRIVAL_GROUPS = {
    "port registers": "clk_port",
    "ring node": "ring_clk_port",
    "phase table": "phase_table",
    "frame buffer": "frame_buffer",
}
MACRO_PINS = {
    "phase table": re.compile(r"u_updater\.u_phase\.u_macro$"),
    "frame buffer": re.compile(r"gen_frame\[\d+\]\.u_frame\.u_macro$"),
}

WIRE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


class Unreadable(Exception):
    pass


results = []


def report(item, figure, limit, verdict, note=None):
    results.append(verdict)
    print("check_targets: %s %s %s %s" % (item, figure, limit, verdict))
    if note:
        print("    %s" % note)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("can't read %s: %s" % (path, error.strerror))


# LEF

def read_lef(folder):
    library = {"macros": {}, "sites": {}, "widths": {}, "vias": {}}
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise Unreadable("no LEF in %s" % folder)
    for path in paths:
        block = None
        name = None
        layer = None
        for line in read_text(path).split("\n"):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    block, name = words[0], words[0]
                elif words[0] in ("MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                    block, name, layer = words[0], words[1], None
                    if block == "MACRO":
                        library["macros"][name] = {"class": None, "size": None}
                    elif block == "VIA":
                        library["vias"][name] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = None
            elif block == "MACRO":
                macro = library["macros"][name]
                if words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and macro["size"] is None:
                    macro["size"] = (float(words[1]), float(words[3]))
            elif block == "SITE" and words[0] == "SIZE":
                library["sites"][name] = (float(words[1]), float(words[3]))
            elif block == "LAYER" and words[0] == "WIDTH" and len(words) == 3:
                library["widths"].setdefault(name, float(words[1]))
            elif block == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif block == "VIA" and words[0] == "RECT" and layer:
                library["vias"][name].append((layer, [float(value) for value in words[1:5]]))
    return library


# DEF

def statements(path, sections):
    """Yields (section, text) for every statement of the named sections and every top-level line."""
    section = None
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("can't read %s: %s" % (path, error.strerror))
    with handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                word = stripped.split()[0]
                if word in sections:
                    section = word
                    lines = []
                yield None, stripped
                continue
            if stripped == "END " + section:
                yield "END", section
                section = None
                continue
            lines.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(lines)
                lines = []


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def generated_via(words):
    """Layer shapes of a DEF via, in DEF units around its origin."""
    shapes = []
    if "VIARULE" in words:
        def numbers(keyword, count):
            if keyword not in words:
                return [0.0] * count
            start = words.index(keyword) + 1
            return [float(value) for value in words[start:start + count]]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in words else (1.0, 1.0)
        origin_x, origin_y = numbers("ORIGIN", 2)
        offsets = numbers("OFFSET", 4)
        bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes.append((cut, [origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2]))
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                        (top, top_x, top_y, offsets[2], offsets[3])):
            centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
            shapes.append((layer, [centre_x - width / 2 - grow_x, centre_y - height / 2 - grow_y,
                                   centre_x + width / 2 + grow_x, centre_y + height / 2 + grow_y]))
    else:
        for index, word in enumerate(words):
            if word == "RECT":
                values = [float(value) for value in words[index + 2:index + 8] if value not in "()"]
                shapes.append((words[index + 1], values[:4]))
    return shapes


def read_def(path, library):
    design = {"layer_width": None, "rows": [], "tracks": [], "components": [], "obstructions": [], "vias": {},
              "rules": {}, "signal": [], "power": [], "sections": set()}
    lef_vias = library["vias"]
    sections = ("COMPONENTS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "NETS", "SPECIALNETS")
    filter_pattern = None
    for section, text in statements(path, sections):
        if section is None:
            words = tokens(text)
            if words[0] == "UNITS":
                design["units"] = float(words[3])
                design["layer_width"] = library["widths"]["M7"] * design["units"]
                for name, shapes in lef_vias.items():
                    design["vias"][name] = [(layer, [value * design["units"] for value in box]) for layer, box in shapes]
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in words if re.match(r"-?\d+$", value)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "TRACKS":
                design["tracks"].append(words)
        elif section == "END":
            design["sections"].add(text)
        elif section == "COMPONENTS":
            words = tokens(text)
            design["components"].append((words[1], words[2]))
        elif section == "VIAS":
            words = tokens(text)
            design["vias"][words[1]] = generated_via(words)
        elif section == "NONDEFAULTRULES":
            words = tokens(text)
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = float(words[index + 3])
            design["rules"][words[1]] = widths
        elif section == "BLOCKAGES":
            words = tokens(text)
            if "LAYER" in words and words[words.index("LAYER") + 1] == "M7" and "RECT" in words:
                start = words.index("RECT")
                values = [float(value) for value in words[start + 1:start + 9] if value not in "()"]
                design["obstructions"].append(values[:4])
        elif section in ("NETS", "SPECIALNETS"):
            if filter_pattern is None:
                names = [name for name, shapes in design["vias"].items()
                         if any(layer in ("V6", "M7", "V7") for layer, _ in shapes)]
                filter_pattern = re.compile(r"\b(M7|V6|V7%s)\b" % "".join("|" + re.escape(name) for name in names))
            if filter_pattern.search(text):
                shapes = net_shapes(tokens(text), design, special=section == "SPECIALNETS")
                design["power" if section == "SPECIALNETS" else "signal"].extend(shapes)
    return design


def net_shapes(words, design, special):
    """Wires and vias of one net on M7, V6 and V7, each with its shapes as (layer, x low, x high)."""
    kind = "power" if special else "signal"
    net = words[1].replace("\\", "")
    default_width = design["layer_width"]
    rule_width = None
    if "NONDEFAULTRULE" in words:
        rule_width = design["rules"].get(words[words.index("NONDEFAULTRULE") + 1], {}).get("M7")
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]

        # special rectangles
        if special and word == "RECT" and index + 10 < len(words):
            if words[index + 1] in ("M7", "V6", "V7"):
                values = [float(value) for value in words[index + 2:index + 10] if value not in "()"]
                shapes.append((net, kind + " rectangle", [(words[index + 1], min(values[0], values[2]), max(values[0], values[2]))]))
            index += 10
            continue
        if word not in WIRE_START or index + 1 >= len(words):
            index += 1
            continue

        # one wire: layer, width, points, then a via or a patch
        layer = words[index + 1]
        index += 2
        width = rule_width or default_width
        if special and index < len(words) and re.match(r"\d+$", words[index]):
            width = float(words[index])
            index += 1
        points = []
        via = None
        patch = None
        repeat = 0.0
        while index < len(words) and words[index] not in WIRE_START and words[index] != ";":
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                points.append(words[index + 1:close])
                index = close + 1
            elif word == "TAPER":
                width = default_width
                index += 1
            elif word == "TAPERRULE":
                width = design["rules"].get(words[index + 1], {}).get("M7", default_width)
                index += 2
            elif word in ("STYLE", "MASK", "SHAPE"):
                index += 2
            elif word == "RECT":
                patch = [float(value) for value in words[index + 1:index + 7] if value not in "()"]
                index += 7
            elif word == "VIRTUAL":
                index += 5
            elif word == "DO":
                repeat = (float(words[index + 1]) - 1) * float(words[index + 5])
                index += 7
            elif word == "+":
                if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 1
                    continue
                break
            else:
                via = word
                index += 1
        if not points:
            continue

        # shapes across x
        coordinates = []
        last_x = last_y = None
        for point in points:
            x = last_x if point[0] == "*" else float(point[0])
            y = last_y if point[1] == "*" else float(point[1])
            extension = float(point[2]) if len(point) > 2 else width / 2
            coordinates.append((x, y, extension))
            last_x, last_y = x, y
        if layer == "M7" and len(coordinates) > 1:
            for (x1, _, e1), (x2, _, e2) in zip(coordinates, coordinates[1:]):
                if x1 == x2:
                    shapes.append((net, kind + " wire", [(layer, x1 - width / 2, x1 + width / 2)]))
                elif x1 < x2:
                    shapes.append((net, kind + " wire", [(layer, x1 - e1, x2 + e2)]))
                else:
                    shapes.append((net, kind + " wire", [(layer, x2 - e2, x1 + e1)]))
        x = coordinates[-1][0]
        if layer == "M7" and patch:
            shapes.append((net, kind + " patch", [(layer, x + patch[0], x + patch[2])]))
        if via:
            if via not in design["vias"]:
                raise Unreadable("via %s has no definition" % via)
            pieces = [(via_layer, x + box[0], x + box[2] + repeat)
                      for via_layer, box in design["vias"][via] if via_layer in ("V6", "M7", "V7")]
            if pieces:
                shapes.append((net, kind + " via", pieces))
    return shapes


# checks

def check_slvt(design, library, log):
    counted = 0
    slvt = 0
    for name, master in design["components"]:
        cell = library["macros"].get(master)
        if cell is None:
            raise Unreadable("%s has no LEF" % master)
        kind = cell["class"] or ""
        if kind.startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP")):
            continue
        counted += 1
        if master.endswith("_SL"):
            slvt += 1
    if not counted:
        raise Unreadable("no standard cells in COMPONENTS")
    share = slvt / counted
    note = "%d of %d cells, fill, decaps, taps and memories left out" % (slvt, counted)
    flow = re.search(r"^cells: (\d+) placed, SLVT [0-9.]+% \((\d+)\)", log or "", re.M)
    verdict = "PASS" if share <= SLVT_MAX else "FAIL"
    if flow:
        note += ", the routing stage counted %s of %s" % (flow.group(2), flow.group(1))
        if (int(flow.group(1)), int(flow.group(2))) != (counted, slvt):
            verdict = "FAIL"
    report("slvt", "%.1f%%" % (100 * share), "%.0f%%" % (100 * SLVT_MAX), verdict, note)


def check_utilization(design, library):
    scale = design["units"]
    if not design["rows"]:
        raise Unreadable("the DEF has no rows")
    boxes = []
    for words in design["rows"]:
        site = library["sites"].get(words[2])
        if site is None:
            raise Unreadable("site %s has no LEF" % words[2])
        x, y = float(words[3]), float(words[4])
        across, up = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]), float(words[12])
        boxes.append((x, y, x + (across - 1) * step_x + site[0] * scale, y + (up - 1) * step_y + site[1] * scale))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale / scale
    cell_area = 0.0
    memory_area = 0.0
    for name, master in design["components"]:
        cell = library["macros"].get(master)
        if cell is None or cell["size"] is None:
            raise Unreadable("%s has no size in the LEF" % master)
        kind = cell["class"] or ""
        area = cell["size"][0] * cell["size"][1]
        if kind.startswith("BLOCK"):
            memory_area += area
        elif not kind.startswith("CORE SPACER"):
            cell_area += area
    utilization = (cell_area + memory_area) / core_area
    report("utilization", "%.1f%%" % (100 * utilization), "%.0f%%" % (100 * UTILIZATION_MAX),
           "PASS" if utilization < UTILIZATION_MAX else "FAIL",
           "cells and taps %.0f um2, memories %.0f um2, core %.0f um2, fill and decaps left out"
           % (cell_area, memory_area, core_area))


def check_m7(design):
    positions = set()
    for words in design["tracks"]:
        layers = words[words.index("LAYER") + 1:] if "LAYER" in words else []
        if words[1] != "X" or "M7" not in layers:
            continue
        start, count, step = float(words[2]), int(words[4]), float(words[6])
        positions.update(start + index * step for index in range(count))
    if not positions:
        raise Unreadable("the DEF has no vertical M7 tracks")
    reserved = sorted(positions)[::RESERVED_EVERY]
    half = design["layer_width"] / 2
    violations = []
    counts = {}
    for net, kind, pieces in design["signal"] + design["power"]:
        counts[kind] = counts.get(kind, 0) + 1
        for layer, low, high in pieces:
            first = bisect.bisect_left(reserved, low - half)
            if any(low < x + half and x - half < high for x in reserved[first:first + 2]):
                violations.append("%s of %s on %s from x %.3f to %.3f um"
                                  % (kind, net, layer, low / design["units"], high / design["units"]))
                break
    if "NETS" not in design["sections"]:
        raise Unreadable("the DEF has no NETS section")
    die = design["die"]
    obstructed = sum(1 for x in reserved
                     if any(box[0] <= x - half and x + half <= box[2] and box[1] <= die[1] and box[3] >= die[3]
                            for box in design["obstructions"]))
    checked = ", ".join("%d %s%s" % (count, kind, "" if count == 1 else "es" if kind.endswith("ch") else "s")
                        for kind, count in sorted(counts.items(), key=lambda entry: entry[0].startswith("power")))
    note = "checked %s on M7, V6 and V7 against %d reserved tracks, %d of them obstructed over the die" \
           % (checked or "no shapes", len(reserved), obstructed)
    for violation in violations[:5]:
        note += "\n    " + violation
    report("m7_reserved_tracks", str(len(violations)), "0", "FAIL" if violations else "PASS", note)


def check_clocks(log, design, log_error):
    arrivals = {}
    for label, mean, low, high, pins in re.findall(
            r"^\w+: (.+?) clock arrival mean (-?[0-9.]+) ps, (-?[0-9.]+) to (-?[0-9.]+) ps over (\d+) pins$",
            log or "", re.M):
        arrivals[label] = (float(mean), float(low), float(high), int(pins))
    for label, item in ARRIVAL_GROUPS.items():
        found = arrivals.get(label)
        problem = None
        if log is None:
            problem = log_error
        elif found is None:
            problem = "the stage's log has no clock arrival for the %s" % label
        elif not found[1] <= found[0] <= found[2] or found[3] < 1:
            problem = "the %s arrival does not add up" % label
        elif label in MACRO_PINS and design is None:
            problem = "the %s macros can't be counted without the DEF" % label
        elif label in MACRO_PINS:
            macros = sum(1 for name, _ in design["components"] if MACRO_PINS[label].search(name.replace("\\", "")))
            if macros != found[3]:
                problem = "the %s arrival covers %d pins of %d macros" % (label, found[3], macros)
        if problem:
            report(item + "_arrival", "unknown", "-", "FAIL", problem)
            report(item + "_spread", "unknown", "%.0fps" % PORT_SPREAD_MAX if item.endswith("port") else "-",
                   "FAIL")
            continue
        mean, low, high, pins = found
        report(item + "_arrival", "%.1fps" % mean, "-", "INFO", "%.1f to %.1f ps over %d pins" % (low, high, pins))
        spread = high - low
        if item.endswith("port"):
            report(item + "_spread", "%.1fps" % spread, "%.0fps" % PORT_SPREAD_MAX,
                   "PASS" if spread <= PORT_SPREAD_MAX else "FAIL")
        else:
            report(item + "_spread", "%.1fps" % spread, "-", "INFO")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_targets.py ROUTE_DIR [LOG ...]")
    folder = sys.argv[1]
    log_names = sys.argv[2:] or ["route.log"]
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

    # inputs
    try:
        library = read_lef(os.path.join(platform, "lef"))
        if "M7" not in library["widths"]:
            raise Unreadable("the LEF has no width for M7")
        definitions = glob.glob(os.path.join(folder, "*.def"))
        if len(definitions) != 1:
            raise Unreadable("%s holds %d DEF files, not one" % (folder, len(definitions)))
        try:
            design = read_def(definitions[0], library)
        except (ValueError, IndexError, KeyError) as error:
            raise Unreadable("%s is malformed (%s: %s)" % (definitions[0], type(error).__name__, error))
        for section in ("COMPONENTS", "NETS"):
            if section not in design["sections"]:
                raise Unreadable("the DEF has no %s section" % section)
        if "units" not in design or "die" not in design:
            raise Unreadable("the DEF has no UNITS or DIEAREA")
    except Unreadable as error:
        for item in ("slvt", "utilization", "m7_reserved_tracks"):
            report(item, "unknown", "-", "FAIL", str(error))
        design = None
    log_error = None
    try:
        log = "".join(read_text(os.path.join(folder, name)) for name in log_names)
    except Unreadable as error:
        log, log_error = None, str(error)

    # checks
    if design:
        for item, check, arguments in (("slvt", check_slvt, (design, library, log)),
                                       ("utilization", check_utilization, (design, library)),
                                       ("m7_reserved_tracks", check_m7, (design,))):
            try:
                check(*arguments)
            except Unreadable as error:
                report(item, "unknown", "-", "FAIL", str(error))
    check_clocks(log, design, log_error)

    failed = results.count("FAIL")
    print("check_targets: %d of %d items failed" % (failed, len(results)) if failed else "check_targets: all targets met")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
