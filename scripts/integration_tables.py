#!/usr/bin/env python3
"""Write the tables of the integration notes from the routed DEF and the clock arrival files."""

import argparse
import hashlib
import os
import sys

EDGE_ORDER = ["west", "north", "east", "south"]
CORNER_ORDER = ["SS", "TT", "FF"]
LEF_ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                   "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}


class Unreadable(Exception):
    pass


# DEF

def statements(lines, path, section):
    """Yields the statements of a section as token lists, up to its END line."""
    words = []
    for number, line in lines:
        tokens = line.split()
        if not words and tokens[:2] == ["END", section]:
            return
        for token in tokens:
            if token == ";":
                if words:
                    yield number, words
                words = []
            elif token.endswith(";"):
                words.append(token[:-1])
                yield number, words
                words = []
            else:
                words.append(token)
    raise Unreadable("%s: section %s has no END line" % (path, section))


def point(words, index, path, number):
    if index + 3 >= len(words) or words[index] != "(" or words[index + 3] != ")":
        raise Unreadable("%s:%d: expected a point, found %s" % (path, number, " ".join(words[index:index + 4])))
    try:
        return int(words[index + 1]), int(words[index + 2])
    except ValueError:
        raise Unreadable("%s:%d: unparsed point %s" % (path, number, " ".join(words[index:index + 4])))


def transform(box, origin, orientation):
    """Places a pin shape given about its pin's origin."""
    (x1, y1), (x2, y2) = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def parse_pin(words, path, number):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable("%s:%d: unparsed pin line %s" % (path, number, " ".join(words[:6])))
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}

    # A placement applies to the shapes of its own port, which come before it.
    waiting = []
    index = 2
    try:
        while index < len(words):
            key = words[index + 1] if words[index] == "+" else None
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                waiting.append((layer, (point(words, index, path, number), point(words, index + 4, path, number))))
                index += 8
            elif key in PLACEMENT:
                origin = point(words, index + 2, path, number)
                orientation = words[index + 6]
                if orientation not in LEF_ORIENTATION:
                    raise Unreadable("%s:%d: pin %s has no orientation" % (path, number, pin["name"]))
                pin["shapes"] += [(layer, transform(box, origin, orientation)) for layer, box in waiting]
                waiting = []
                index += 7
            else:
                raise Unreadable("%s:%d: unparsed pin line at %s in pin %s"
                                 % (path, number, " ".join(words[index:index + 2]), pin["name"]))
    except IndexError:
        raise Unreadable("%s:%d: pin %s ends early" % (path, number, pin["name"]))
    if waiting:
        raise Unreadable("%s:%d: pin %s is not placed" % (path, number, pin["name"]))
    if not pin["shapes"]:
        raise Unreadable("%s:%d: pin %s has no shape" % (path, number, pin["name"]))
    return pin


def parse_component(words, memories, path, number):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable("%s:%d: unparsed component line %s" % (path, number, " ".join(words[:6])))
    if words[2] not in memories:
        return None
    for index, word in enumerate(words):
        if word in PLACEMENT and words[index - 1] == "+":
            if index + 5 >= len(words) or words[index + 5] not in LEF_ORIENTATION:
                raise Unreadable("%s:%d: memory %s has no orientation" % (path, number, words[1]))
            return {"name": words[1], "master": words[2], "status": word,
                    "origin": point(words, index + 1, path, number), "orientation": words[index + 5]}
    raise Unreadable("%s:%d: memory %s is not placed" % (path, number, words[1]))


def read_def(path, memories):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("can't read %s: %s" % (path, error.strerror))
    design = {"path": path, "units": None, "die": None, "pins": None, "memories": None, "blockages": []}
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            try:
                read_statement(design, line.split(), lines, memories, path, number)
            except (IndexError, ValueError):
                raise Unreadable("%s:%d: unparsed line %s" % (path, number, line.strip()))
    for key, text in (("units", "UNITS"), ("die", "DIEAREA"), ("pins", "PINS section"),
                      ("memories", "COMPONENTS section")):
        if design[key] is None:
            raise Unreadable("%s: no %s" % (path, text))
    return design


def read_statement(design, words, lines, memories, path, number):
    """Reads one top-level statement, and a whole section where it opens one."""
    if not words:
        return
    if words[0] == "DESIGN" and len(words) > 1:
        design["name"] = words[1]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        design["units"] = int(words[3])
    elif words[0] == "DIEAREA":
        corners = [point(words, index, path, number) for index in range(1, len(words) - 1, 4)]
        design["die"] = (min(x for x, _ in corners), min(y for _, y in corners),
                         max(x for x, _ in corners), max(y for _, y in corners))
    elif words[0] == "PINS":
        pins = [parse_pin(statement, path, at) for at, statement in statements(lines, path, "PINS")]
        if len(pins) != int(words[1]):
            raise Unreadable("%s:%d: PINS gives %s pins, the section holds %d" % (path, number, words[1], len(pins)))
        design["pins"] = pins
    elif words[0] == "COMPONENTS":
        found = []
        count = 0
        for at, statement in statements(lines, path, "COMPONENTS"):
            count += 1
            component = parse_component(statement, memories, path, at)
            if component:
                found.append(component)
        if count != int(words[1]):
            raise Unreadable("%s:%d: COMPONENTS gives %s components, the section holds %d"
                             % (path, number, words[1], count))
        design["memories"] = found
    elif words[0] == "BLOCKAGES":
        design["blockages"] = list(statements(lines, path, "BLOCKAGES"))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# pins

def edge_of(box, die, name):
    x1, y1, x2, y2 = box
    touching = [edge for edge, hit in (("west", x1 == die[0]), ("south", y1 == die[1]),
                                       ("east", x2 == die[2]), ("north", y2 == die[3])) if hit]
    if len(touching) != 1:
        raise Unreadable("pin %s touches %s of the die boundary" % (name, " and ".join(touching) or "none"))
    return touching[0]


def signal_pins(design):
    die = design["die"]
    units = design["units"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Unreadable("pin %s has %d shapes, expected one" % (pin["name"], len(pin["shapes"])))
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die, pin["name"])
        if edge in ("west", "east"):
            position = (box[1] + box[3]) / 2 / units
        else:
            position = (box[0] + box[2]) / 2 / units
        rows.append({"name": pin["name"].replace("\\", ""), "direction": (pin["direction"] or "").lower(),
                     "edge": edge, "layer": layer, "position": position})
    if not rows:
        raise Unreadable("no signal pins")
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["position"], row["name"]))
    return rows


def supply_straps(design):
    units = design["units"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            horizontal = all(box[2] - box[0] > box[3] - box[1] for box in boxes)
            if not (vertical or horizontal):
                raise Unreadable("pin %s has straps both ways on %s" % (pin["name"], layer))
            widths = sorted({(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes})
            centres = sorted(((box[0] + box[2]) if vertical else (box[1] + box[3])) / 2 for box in boxes)
            pitches = sorted({centres[index + 1] - centres[index] for index in range(len(centres) - 1)})
            rows.append({"net": pin["name"], "layer": layer, "straps": len(boxes),
                         "direction": "north-south" if vertical else "east-west",
                         "width": span(widths, units), "pitch": span(pitches, units) if pitches else "",
                         "first": centres[0] / units, "last": centres[-1] / units})
    return rows


def span(values, units):
    if values[0] == values[-1]:
        return "%.3f" % (values[0] / units)
    return "%.3f to %.3f" % (values[0] / units, values[-1] / units)


def reserved_tracks(design, layer):
    """Summarizes the routing obstructions that run the die's full height on a layer."""
    die = design["die"]
    units = design["units"]
    boxes = []
    for number, words in design["blockages"]:
        if words[1:3] != ["LAYER", layer] or "RECT" not in words:
            continue
        index = words.index("RECT")
        (x1, y1), (x2, y2) = (point(words, index + 1, design["path"], number),
                              point(words, index + 5, design["path"], number))
        if min(y1, y2) <= die[1] and max(y1, y2) >= die[3]:
            boxes.append((min(x1, x2), max(x1, x2)))
    if not boxes:
        raise Unreadable("no full-height %s obstructions in the DEF" % layer)
    centres = sorted((left + right) / 2 for left, right in boxes)
    widths = sorted({right - left for left, right in boxes})
    pitches = sorted({centres[index + 1] - centres[index] for index in range(len(centres) - 1)})
    return {"layer": layer, "tracks": len(boxes), "width": span(widths, units),
            "pitch": span(pitches, units) if pitches else "", "first": centres[0] / units, "last": centres[-1] / units}


# clocks

def read_clocks(paths):
    rows = []
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable("can't read %s: %s" % (path, error.strerror))
        found = []
        for number, line in enumerate(text.split("\n"), 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            try:
                if len(words) != 7:
                    raise ValueError
                corner, clock, group = words[:3]
                count = int(words[3])
                mean, low, high = (float(word) for word in words[4:])
            except ValueError:
                raise Unreadable("%s:%d: unparsed clock line %s" % (path, number, line))
            found.append({"corner": corner, "clock": clock, "group": group, "count": count,
                          "mean": mean, "min": low, "max": high})
        corners = {row["corner"] for row in found}
        if len(corners) != 1:
            raise Unreadable("%s: expected one corner, found %d" % (path, len(corners)))
        if corners & {row["corner"] for row in rows}:
            raise Unreadable("%s: corner %s is also in another clock file" % (path, corners.pop()))
        rows += found
    rows.sort(key=lambda row: (CORNER_ORDER.index(row["corner"]) if row["corner"] in CORNER_ORDER else len(CORNER_ORDER),
                               row["corner"], row["clock"] != "clk", row["group"] != "all"))
    return rows


# tables

def table(header, rows):
    columns = list(zip(header, *rows)) if rows else [[title] for title in header]
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_tables(design, sha, clocks, output):
    die = design["die"]
    units = design["units"]
    pins = signal_pins(design)
    supplies = supply_straps(design)
    lines = [".. This file is generated by scripts/integration_tables.py from the routed DEF and must not be edited.",
             ".. DEF of %s, sha256 %s, die %.3f x %.3f um"
             % (design.get("name", "?"), sha, (die[2] - die[0]) / units, (die[3] - die[1]) / units),
             ""]

    lines += [".. pin order", ""]
    lines += table(["port", "direction", "edge", "layer", "position (um)"],
                   [["``%s``" % pin["name"], pin["direction"], pin["edge"], pin["layer"], "%.3f" % pin["position"]]
                    for pin in pins])

    lines += ["", ".. supply pins", ""]
    lines += table(["net", "layer", "straps", "direction", "width (um)", "pitch (um)", "first and last centre (um)"],
                   [[row["net"], row["layer"], str(row["straps"]), row["direction"], row["width"], row["pitch"],
                     "%.3f, %.3f" % (row["first"], row["last"])] for row in supplies])

    lines += ["", ".. reserved tracks", ""]
    reserved = reserved_tracks(design, "M7")
    lines += table(["layer", "tracks", "width (um)", "pitch (um)", "first and last centre (um)"],
                   [[reserved["layer"], "{:,}".format(reserved["tracks"]), reserved["width"], reserved["pitch"],
                     "%.3f, %.3f" % (reserved["first"], reserved["last"])]])

    lines += ["", ".. memory placement", ""]
    middle = (die[1] + die[3]) / 2
    memories = sorted(design["memories"], key=lambda memory: (memory["origin"][1] > middle, memory["origin"][0]))
    lines += table(["instance", "master", "x (um)", "y (um)", "orientation"],
                   [["``%s``" % memory["name"].replace("\\", ""), memory["master"],
                     "%.3f" % (memory["origin"][0] / units), "%.3f" % (memory["origin"][1] / units),
                     "%s (%s)" % (memory["orientation"], LEF_ORIENTATION[memory["orientation"]])]
                    for memory in memories])

    lines += ["", ".. clock entry", ""]
    by_name = {pin["name"]: pin for pin in pins}
    entries = []
    for clock in dict.fromkeys(row["clock"] for row in clocks):
        if clock not in by_name:
            raise Unreadable("clock %s has no pin in the DEF" % clock)
        pin = by_name[clock]
        entries.append(["``%s``" % clock, pin["edge"], pin["layer"], "%.3f" % pin["position"]])
    lines += table(["clock", "edge", "layer", "position (um)"], entries)

    lines += ["", ".. clock arrival", ""]
    lines += table(["corner", "clock", "registers", "count", "mean (ps)", "min (ps)", "max (ps)", "spread (ps)"],
                   [[row["corner"], "``%s``" % row["clock"],
                     "every register" if row["group"] == "all" else "``%s`` ports" % row["group"],
                     "{:,}".format(row["count"]), "%.1f" % row["mean"], "%.1f" % row["min"], "%.1f" % row["max"],
                     "%.1f" % (row["max"] - row["min"])]
                    for row in clocks])
    lines += ["", ".. end of tables", ""]

    # A failed run leaves the committed tables as they were.
    partial = output + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(partial, output)
    return pins, supplies, memories, reserved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--memories", nargs="+", required=True, help="memory masters")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock arrival files, one a corner")
    arguments = parser.parse_args()
    try:
        design = read_def(arguments.def_file, set(arguments.memories))
        if not design["memories"]:
            raise Unreadable("%s: no instance of the memories %s" % (arguments.def_file, " ".join(arguments.memories)))
        clocks = read_clocks(arguments.clocks)
        pins, supplies, memories, reserved = write_tables(design, digest(arguments.def_file), clocks, arguments.output)
    except Unreadable as error:
        print("integration_tables: %s" % error, file=sys.stderr)
        return 1
    edges = ", ".join("%d %s" % (sum(pin["edge"] == edge for pin in pins), edge)
                      for edge in EDGE_ORDER if any(pin["edge"] == edge for pin in pins))
    print("integration_tables: %d signal pins (%s), %d supply pin layers, %d reserved %s tracks, %d memories, "
          "%d clock rows" % (len(pins), edges, len(supplies), reserved["tracks"], reserved["layer"], len(memories),
                             len(clocks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
