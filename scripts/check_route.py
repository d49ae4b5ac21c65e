#!/usr/bin/env python3
"""Checks a routed stage folder: no unrouted net, no router violation, no negative slack."""

import re
import sys
from pathlib import Path


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        raise SystemExit(f"check_route: can't read {path}: {error.strerror}")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: check_route.py ROUTE_DIR [LOG]")
    folder = Path(sys.argv[1])
    log_name = sys.argv[2] if len(sys.argv) == 3 else "route.log"
    failures = []

    # unrouted nets
    text = read(folder / "unrouted.txt")
    found = re.match(r"unrouted nets: (\d+)", text)
    if not found:
        raise SystemExit("check_route: unrouted.txt has no count")
    unrouted = int(found.group(1))
    if unrouted:
        failures.append(f"{unrouted} unrouted nets, such as {text.splitlines()[1]}")

    # router violations
    # A clean checker leaves an empty report, so the count that the stage printed must agree.
    text = read(folder / "drc.rpt")
    violations = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    found = re.search(r"^(route|eco): (\d+) router violations with the fill", read(folder / log_name), re.MULTILINE)
    if not found:
        raise SystemExit(f"check_route: {log_name} has no count of router violations")
    if int(found.group(2)) != violations:
        raise SystemExit(f"check_route: drc.rpt lists {violations} violations, {log_name} counts {found.group(2)}")
    if violations:
        failures.append(f"{violations} router violations")

    # slack at the slow corner, extracted
    text = read(folder / "timing.txt")
    slacks = {}
    for label in ("tns max", "worst slack max", "worst slack min"):
        found = re.search(rf"^{label} (-?[0-9.]+)", text, re.MULTILINE)
        if not found:
            raise SystemExit(f"check_route: timing.txt has no '{label}'")
        slacks[label] = float(found.group(1))
    if slacks["worst slack max"] < 0:
        failures.append(f"setup slack {slacks['worst slack max']} ps, TNS {slacks['tns max']} ps")
    if slacks["worst slack min"] < 0:
        failures.append(f"hold slack {slacks['worst slack min']} ps")

    # hold at the fast corner
    text = read(folder / "fast_timing.txt")
    found = re.search(r"^worst slack min (-?[0-9.]+)", text, re.MULTILINE)
    if not found:
        raise SystemExit("check_route: fast_timing.txt has no 'worst slack min'")
    fast_hold = float(found.group(1))
    if fast_hold < 0:
        failures.append(f"hold slack {fast_hold} ps at the fast corner")

    print(f"check_route: {unrouted} unrouted nets, {violations} router violations,"
          f" setup {slacks['worst slack max']} ps, hold {slacks['worst slack min']} ps,"
          f" fast-corner hold {fast_hold} ps")
    for failure in failures:
        print(f"check_route: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
