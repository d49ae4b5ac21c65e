#!/usr/bin/env python3
"""Copies a flat netlist with one instance changed to another cell of the same pins."""

import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def read_instances(text):
    instances = []
    for found in INSTANCE.finditer(text):
        cell, name, body = found.groups()
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, nets in PIN.findall(body):
            pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        instances.append((cell, name, pins, found))
    return instances


def observed_points(instance, loads, outputs, limit=500):
    """Returns the ports and macro pins that the instance's fan-out reaches through logic alone.

    A gate whose fan-out stays out of the registers changes a compared point in the same
    cycle, so the difference shows without a long walk from reset. Any register, clock gate
    or latch in the fan-out gives an empty set.
    """
    queue = deque(net for pin, nets in instance[2].items() if pin in OUTPUT_PINS for net in nets)
    seen = set(queue)
    points = set()
    while queue:
        net = queue.popleft()
        if net.split("[")[0] in outputs:
            points.add(net)
        for cell, name, pins, _ in loads.get(net, []):
            if "_ASAP7_" not in cell:
                points.update(f"{name}/{pin}" for pin, nets in pins.items() if net in nets)
            elif "CLK" in pins:
                return set()
            else:
                for pin, nets in pins.items():
                    for next_net in nets if pin in OUTPUT_PINS else []:
                        if next_net not in seen:
                            seen.add(next_net)
                            queue.append(next_net)
        if len(seen) > limit:
            return set()
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True, help="cell to replace, such as AND2x2_ASAP7_75t_R")
    parser.add_argument("--to", required=True, help="replacement cell, such as OR2x2_ASAP7_75t_R")
    parser.add_argument("--instance", help="instance to change; else the first whose fan-out reaches --reach through logic alone")
    parser.add_argument("--reach", default="", help="part of the name of the port or pin it must reach")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    instances = read_instances(text)

    points = set()
    if arguments.instance:
        chosen = next((item for item in instances if item[1] == arguments.instance), None)
    else:
        outputs = set(OUTPUT.findall(text))
        loads = {}
        for instance in instances:
            for pin, nets in instance[2].items():
                if pin not in OUTPUT_PINS:
                    for net in nets:
                        loads.setdefault(net, []).append(instance)
        chosen = None
        for instance in instances:
            if instance[0] == arguments.cell:
                points = [point for point in observed_points(instance, loads, outputs) if arguments.reach in point]
                if points:
                    chosen = instance
                    break
    if chosen is None or chosen[0] != arguments.cell:
        raise SystemExit(f"swap_cell: no instance of {arguments.cell} to change")

    # Only the cell name changes, so pins and nets stay as they were.
    found = chosen[3]
    with open(arguments.output, "w") as target:
        target.write(text[:found.start(1)] + arguments.to + text[found.end(1):])
    reached = f", reaching {sorted(points)[0]}" if points else ""
    print(f"swap_cell: {chosen[1]} changed from {arguments.cell} to {arguments.to}{reached}", file=sys.stderr)


if __name__ == "__main__":
    main()
