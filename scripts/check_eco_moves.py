#!/usr/bin/env python3
"""ECO layout against the frozen one: outline, pins and memories unchanged, and few other cells moved.

Fill is left out, because the ECO fills again. A resized cell counts as moved.
"""

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_blocks(lef_files):
    blocks = set()
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and master:
                    blocks.add(master)
    return blocks


def statements(lines):
    """DEF statements of a section, each from its '-' to its ';'."""
    current = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            current = words
        elif current:
            current.extend(words)
        if current and current[-1] == ";":
            yield current
            current = []


def read_def(path):
    layout = {"die": None, "rows": [], "pins": {}, "components": {}}
    with open(path) as source:
        lines = source.read().splitlines()
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                layout["die"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "ROW":
                layout["rows"].append(" ".join(words[1:]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "COMPONENTS":
                for statement in statements(body):
                    name = statement[1].replace("\\", "")
                    master = statement[2]
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                            place = " ".join(statement[index + 1:index + 6]) if word != "UNPLACED" else "UNPLACED"
                            break
                    layout["components"][name] = (master, place)
            else:
                for statement in statements(body):
                    name = statement[1].replace("\\", "")
                    # the whole statement but the name: net, direction, layers, shapes and place
                    words = [word for index, word in enumerate(statement) if index > 2]
                    layout["pins"][name] = " ".join(words)
            section = None
            continue
        body.append(line)
    if layout["die"] is None:
        raise SystemExit(f"check_eco_moves: {path} has no DIEAREA")
    if not layout["components"]:
        raise SystemExit(f"check_eco_moves: {path} has no COMPONENTS")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that tell memories (CLASS BLOCK) apart")
    parser.add_argument("--limit", type=float, default=3.0, help="share of standard cells that may change, percent")
    args = parser.parse_args()

    blocks = read_blocks(args.lef)
    frozen = read_def(args.frozen)
    eco = read_def(args.eco)
    faults = []

    # outline and rows
    if frozen["die"] != eco["die"]:
        faults.append(f"die area changed from {frozen['die']} to {eco['die']}")
    if sorted(frozen["rows"]) != sorted(eco["rows"]):
        faults.append("the rows changed, so the core did")
    print(f"check_eco_moves: outline {'unchanged' if frozen['die'] == eco['die'] else 'CHANGED'}, "
          f"{len(frozen['rows'])} rows")

    # pins
    moved_pins = sorted(name for name, shape in frozen["pins"].items() if eco["pins"].get(name) != shape)
    added_pins = sorted(set(eco["pins"]) - set(frozen["pins"]))
    for name in moved_pins:
        faults.append(f"pin {name} moved, changed or went")
    for name in added_pins:
        faults.append(f"pin {name} is new")
    print(f"check_eco_moves: {len(frozen['pins'])} pins, {len(moved_pins)} moved or gone, {len(added_pins)} new")

    # memories
    memories = {name: value for name, value in frozen["components"].items() if value[0] in blocks}
    for name, value in sorted(memories.items()):
        if eco["components"].get(name) != value:
            faults.append(f"memory {name} moved, turned or went")
    if not memories:
        faults.append("the frozen layout has no memory, so the LEF files name none")
    print(f"check_eco_moves: {len(memories)} memories, "
          f"{sum(1 for name, value in memories.items() if eco['components'].get(name) != value)} moved")

    # standard cells
    cells = {name: value for name, value in frozen["components"].items()
             if value[0] not in blocks and not FILL.match(value[0])}
    moved = []
    resized = []
    removed = []
    for name, (master, place) in sorted(cells.items()):
        found = eco["components"].get(name)
        if found is None:
            removed.append(name)
        elif found[0] != master:
            resized.append(name)
        elif found[1] != place:
            moved.append(name)
    new = [name for name, value in eco["components"].items()
           if name not in frozen["components"] and not FILL.match(value[0])]
    changed = len(moved) + len(resized) + len(removed)
    share = 100.0 * changed / max(1, len(cells))
    print(f"check_eco_moves: {len(cells)} standard cells in the frozen layout, fill aside: "
          f"{len(moved)} moved, {len(resized)} resized, {len(removed)} removed, "
          f"{share:.2f}% against {args.limit:g}%")
    print(f"check_eco_moves: {len(new)} new cells")
    for label, names in (("moved", moved), ("resized", resized), ("removed", removed)):
        for name in names[:10]:
            print(f"check_eco_moves: {label} {name}")
        if len(names) > 10:
            print(f"check_eco_moves: {label} ... and {len(names) - 10} more")
    if share > args.limit:
        faults.append(f"{changed} standard cells changed, {share:.2f}% of {len(cells)}, over {args.limit:g}%")

    for fault in faults:
        print(f"check_eco_moves: FAIL {fault}")
    print(f"check_eco_moves: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
