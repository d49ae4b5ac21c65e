#!/usr/bin/env python3
"""Writes two copies of a flat netlist for the equivalence of clock gate copies.

The designed clock structure copies a clock gate once for each branch of its sinks. A copy is
an ICG instance named after its gate with a suffix (gate "u_icg", copy "u_icg_second_south_1")
whose clock comes from the same clock port through buffers. Timing repair may rebuild a copy's
enable logic, so the enables are not compared here but by proof:

* the rewired netlist is the netlist with each copy's ENA and SE pins on its gate's nets; a
  proof that it equals the netlist, register by register, shows that every copy's enable and
  test enable equal its gate's;
* the folded netlist is the rewired one with each copy's loads on its gate's output and the
  copy removed, which the proof against the RTL then takes.

A suffixed gate whose clock does not come from its gate's clock port stops the script.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse(body):
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append({"cell": cell, "name": plain(name), "pins": connections,
                          "span": (match.start(), match.end())})
    return instances


def root(net, drivers, limit=64):
    """Follows a net back through buffers and pairs of inverters to its source net."""
    inversions = 0
    for _ in range(limit):
        driver = drivers.get(net)
        if driver is None:
            break
        if driver["cell"].startswith("BUF"):
            net = driver["pins"]["A"]
        elif driver["cell"].startswith("INV"):
            net = driver["pins"]["A"]
            inversions += 1
        else:
            break
    return net, inversions % 2


def reconnect(match, net):
    """A pin's connection text, on another net if one is given. An escaped name ends in a space."""
    if net is None:
        return match.group(0)
    return f".{match.group(1)}({net}{' ' if net.startswith(chr(92)) else ''})"


def fold(text, top):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not header:
        raise SystemExit(f"merge_gate_copies: no module {top}")
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    instances = parse(body)
    drivers = {}
    for inst in instances:
        for pin, net in inst["pins"].items():
            if (inst["cell"].startswith(("BUF", "INV")) and pin == "Y") or \
                    (inst["cell"].startswith("ICG") and pin == "GCLK"):
                drivers[net] = inst
    gates = {inst["name"]: inst for inst in instances if inst["cell"].startswith("ICG")}

    copies = []
    for name, gate in sorted(gates.items()):
        match = re.match(r"^(.*)_[a-z]+_[a-z]+_\d+$", name)
        if not match:
            continue
        original = None
        prefix = match.group(1)
        while prefix:
            if prefix in gates:
                original = gates[prefix]
                break
            cut = re.match(r"^(.*)_[^_]*$", prefix)
            prefix = cut.group(1) if cut else ""
        if original is None:
            continue
        mine = root(gate["pins"].get("CLK", ""), drivers)
        theirs = root(original["pins"].get("CLK", ""), drivers)
        if mine != theirs:
            raise SystemExit(f"merge_gate_copies: {name} is no copy of {original['name']}: its clock "
                             f"comes from {mine[0]}, the gate's from {theirs[0]}")
        copies.append((gate, original))

    # rewired: each copy's ENA and SE on its gate's nets
    rewired = body
    for gate, original in sorted(copies, key=lambda pair: pair[0]["span"], reverse=True):
        start, end = gate["span"]
        pins = {"ENA": original["pins"]["ENA"], "SE": original["pins"]["SE"]}
        text_of = CONNECTION.sub(lambda match: reconnect(match, pins.get(match.group(1))), rewired[start:end])
        rewired = rewired[:start] + text_of + rewired[end:]

    # folded: the loads of each copy's output on its gate's output, and the copy gone
    moved = {gate["pins"]["GCLK"]: original["pins"]["GCLK"] for gate, original in copies}
    folded = body
    for start, end in sorted((gate["span"] for gate, _ in copies), reverse=True):
        folded = folded[:start] + folded[end:]
    folded = CONNECTION.sub(lambda match: reconnect(match, moved.get(match.group(2))), folded)
    wrap = lambda part: text[:header.end()] + part + text[body_end:]
    return wrap(rewired), wrap(folded), len(copies), len(set(o["name"] for _, o in copies))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--folded", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    rewired, folded, copies, gates = fold(text, arguments.top)
    if copies == 0:
        raise SystemExit("merge_gate_copies: the netlist holds no clock gate copies")
    with open(arguments.rewired, "w") as target:
        target.write(rewired)
    with open(arguments.folded, "w") as target:
        target.write(folded)
    print(f"merge_gate_copies: {copies} copies of {gates} clock gates rewired and folded")


if __name__ == "__main__":
    sys.exit(main())
