#!/usr/bin/env python3
"""Logic patch for the ECO: the cones of the patched netlist that the routed database lacks.

Gate names of the frozen synthesis are no guide inside the routed netlist, because repair has
rebuilt some of its logic under the old names, so the new cones reuse routed nets by structure.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_netlist as netlist  # noqa: E402

PATTERN_BITS = 4096


def read_points(path, patched):
    """Compare points as 'INSTANCE PIN' or 'port NAME' lines."""
    points = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise SystemExit(f"eco_cones: unreadable compare point '{line}'")
        inst, pin = words
        if inst != "port" and inst not in patched.masters:
            raise SystemExit(f"eco_cones: compare point {inst} is not in the patched netlist")
        points.add((inst, pin))
    return points


def tcl(text):
    """One Tcl list element, braced."""
    if re.search(r"[{}\\]", text):
        raise SystemExit(f"eco_cones: name {text} can't be quoted for Tcl")
    return "{" + text + "}"


class Patch:
    def __init__(self, frozen, patched, routed, functions):
        self.frozen = frozen
        self.patched = patched
        self.routed = routed
        self.functions = functions
        self.cells = {}
        self.nets = {}
        self.connections = []
        self.reused = 0
        self._index = None

    def index(self):
        """Structure of every net of the routed netlist, spare cells aside, which the ECO may take."""
        if self._index is None:
            self._index = {}
            for net, driver in self.routed.driver.items():
                if driver[0] != "port":
                    kind = self.routed.kind(driver[0])
                    if kind in ("buffer", "gate") or driver[0].startswith("spare_"):
                        continue
                self._index.setdefault(self.routed.cone_hash(net), driver)
        return self._index

    def source(self, net):
        """Reference in the routed database for a net of the patched netlist, building its cone."""
        net = self.patched.source(net)
        driver = self.patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the patched netlist has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        inst, pin = driver
        kind = self.patched.kind(inst)
        if kind == "tie":
            return ("tie", netlist.TIES[netlist.family(self.patched.masters[inst])])
        if kind in ("register", "macro", "gate") and inst in self.routed.masters:
            return ("pin", inst, pin)
        known = self.index().get(self.patched.cone_hash(net))
        if known is not None and kind not in ("register", "macro", "gate"):
            self.reused += 1
            return ("port", known[1]) if known[0] == "port" else ("pin",) + known
        if kind == "macro":
            raise SystemExit(f"eco_cones: memory {inst} is not in the routed database")
        self.add_cell(inst)
        return ("net", self.nets[(inst, pin)])

    def add_cell(self, inst):
        """A new cell of the patched netlist, its outputs on new nets and its inputs built first."""
        if inst in self.cells:
            return
        master = self.patched.masters[inst]
        kind = self.patched.kind(inst)
        name = inst if kind in ("register", "gate") and not inst.startswith("clockgate") else "eco_" + inst.strip("_")
        self.cells[inst] = (name, master, kind)
        for pin, net in self.patched.pins[inst].items():
            if self.patched.direction(master, pin) == "OUTPUT":
                self.nets[(inst, pin)] = "eco_" + net.strip("_").replace("$", "_")
        if kind in ("register", "gate"):
            return
        for pin, net in self.patched.inputs_of(inst):
            self.connections.append((name, pin, self.source(net)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="synthesized netlist of the frozen RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL, its clock gates paired")
    parser.add_argument("routed", help="routed netlist of the frozen design")
    parser.add_argument("--points", required=True, help="compare points that differ, one 'INSTANCE PIN' a line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for cell functions")
    parser.add_argument("--output", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    directions, blocks = netlist.read_directions(args.lef)
    functions = netlist.read_functions(args.liberty)
    frozen = netlist.Netlist(args.frozen, directions, blocks)
    patched = netlist.Netlist(args.patched, directions, blocks)
    routed = netlist.Netlist(args.routed, directions, blocks)
    patch = Patch(frozen, patched, routed, functions)

    # what changed
    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    points = read_points(args.points, patched)
    new_registers = sorted(inst for inst in patched.masters
                           if patched.kind(inst) == "register" and inst not in frozen.masters)
    for inst in new_registers:
        if inst in routed.masters:
            raise SystemExit(f"eco_cones: new register {inst} already has a cell of that name")
    simulated = set()
    for point, net in patched_points.items():
        if point in frozen_points and point[0] not in new_registers:
            if (frozen.signature(frozen_points[point], functions, PATTERN_BITS)
                    != patched.signature(net, functions, PATTERN_BITS)):
                simulated.add(point)
    unlisted = simulated - points
    points |= simulated

    # clock gates
    # The patched netlist's gates carry the names of their frozen partners (scripts/eco_pair.py),
    # so a gate whose name the frozen netlist lacks is new.
    partners = {inst: inst for inst in patched.masters
                if patched.kind(inst) == "gate" and inst in frozen.masters}
    new_gates = sorted(inst for inst in patched.masters
                       if patched.kind(inst) == "gate" and inst not in partners)

    def clock_reference(inst):
        kind, name = patched.clock_of(inst)
        if kind == "port":
            return ("port", name)
        if kind == "gate" and name in partners:
            return ("gate", partners[name])
        if kind == "gate":
            return ("newgate", name)
        raise SystemExit(f"eco_cones: clock of {inst} comes from no port or clock gate")

    clocks = []
    for inst in new_registers + new_gates:
        clocks.append((inst, clock_reference(inst)))
    for inst in patched.masters:
        if patched.kind(inst) == "register" and inst in frozen.masters:
            old_kind, old_name = frozen.clock_of(inst)
            new_reference = clock_reference(inst)
            if new_reference != ((old_kind, old_name) if old_kind == "port" else ("gate", old_name)):
                clocks.append((inst, new_reference))

    # cones
    for inst in new_registers + new_gates:
        patch.add_cell(inst)
    endpoints = []
    for inst in new_registers + new_gates:
        for pin, net in patched.inputs_of(inst):
            if pin not in ("CLK", "SE"):
                endpoints.append((patch.cells[inst][0], pin, patch.source(net), "new"))
    for inst, pin in sorted(points):
        if inst in new_registers or inst in new_gates:
            continue
        if inst == "port":
            endpoints.append(("port", pin, patch.source(pin), "changed"))
            continue
        kind = patched.kind(inst)
        if pin == "CLK" or kind == "gate" and pin == "CLK":
            continue
        if kind == "gate":
            target = partners.get(inst, inst)
            for gate_pin, net in patched.inputs_of(inst):
                if gate_pin == pin:
                    endpoints.append((target, gate_pin, patch.source(net), "changed"))
            continue
        net = patched.pins[inst].get(pin)
        if net is None:
            raise SystemExit(f"eco_cones: {inst} has no pin {pin} in the patched netlist")
        endpoints.append((inst, pin, patch.source(net), "changed"))

    # patch
    def reference(source):
        return "{" + " ".join(tcl(word) for word in source) + "}"

    lines = [f"# Logic patch written by scripts/eco_cones.py from {Path(args.patched).name}; do not edit"]
    lines.append("set eco_cells {")
    for inst, (name, master, kind) in sorted(patch.cells.items(), key=lambda item: item[1][0]):
        lines.append(f"    {{{tcl(name)} {master} {kind}}}")
    lines.append("}")
    lines.append("set eco_outputs {")
    for (inst, pin), net in sorted(patch.nets.items(), key=lambda item: item[1]):
        lines.append(f"    {{{tcl(patch.cells[inst][0])} {pin} {tcl(net)}}}")
    lines.append("}")
    lines.append("set eco_inputs {")
    for name, pin, source in patch.connections:
        lines.append(f"    {{{tcl(name)} {pin} {reference(source)}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for name, pin, source, why in endpoints:
        lines.append(f"    {{{tcl(name)} {pin} {reference(source)} {why}}}")
    lines.append("}")
    lines.append("set eco_clocks {")
    for inst, source in clocks:
        name = patch.cells[inst][0] if inst in patch.cells else inst
        if source[0] == "newgate":
            source = ("newgate", patch.cells[source[1]][0])
        lines.append(f"    {{{tcl(name)} {reference(source)}}}")
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    logic = sum(1 for name, master, kind in patch.cells.values() if kind == "logic")
    print(f"eco_cones: {len(points)} changed compare points ({len(unlisted)} found by simulation alone),"
          f" {len(new_registers)} new registers, {len(new_gates)} new clock gates")
    print(f"eco_cones: {logic} new gates, {patch.reused} nets reused from the routed netlist,"
          f" {len(clocks)} clock connections")
    for point in sorted(unlisted):
        print(f"eco_cones: differs in simulation only: {point[0]} {point[1]}")


if __name__ == "__main__":
    main()
