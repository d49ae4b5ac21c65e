#!/usr/bin/env python3
"""Frozen and patched netlists made to pair by name, for the run that lists the changed points.

Synthesis numbers its own clock gates anew on every run, so a patched gate takes the name of the
frozen gate that clocks most of its registers. New registers and gates get stand-ins in the
frozen netlist, since the run refuses a register without a partner.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_netlist as netlist  # noqa: E402


def gate_partners(frozen, patched):
    """Patched clock gate to frozen clock gate, by the registers that both clock."""
    votes = {}
    for inst in patched.masters:
        if patched.kind(inst) != "register" or inst not in frozen.masters:
            continue
        new_clock = patched.clock_of(inst)
        old_clock = frozen.clock_of(inst)
        if new_clock[0] == "gate" and old_clock[0] == "gate":
            pair = (new_clock[1], old_clock[1])
            votes[pair] = votes.get(pair, 0) + 1
    partners = {}
    taken = set()
    for (new_gate, old_gate), count in sorted(votes.items(), key=lambda item: (-item[1], item[0])):
        if new_gate in partners or old_gate in taken:
            continue
        if frozen.clock_of(old_gate) != patched.clock_of(new_gate):
            continue
        partners[new_gate] = old_gate
        taken.add(old_gate)
    return partners


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="synthesized netlist of the frozen RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("frozen_out", help="frozen netlist with the stand-ins")
    parser.add_argument("patched_out", help="patched netlist with its clock gates renamed")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    directions, blocks = netlist.read_directions(args.lef)
    frozen = netlist.Netlist(args.frozen, directions, blocks)
    patched = netlist.Netlist(args.patched, directions, blocks)

    # clock gates of the patched netlist under their frozen names
    partners = gate_partners(frozen, patched)
    names = {}
    fresh = 0
    for inst in sorted(patched.masters):
        if patched.kind(inst) != "gate":
            continue
        if inst in partners:
            names[inst] = partners[inst]
        elif inst in frozen.masters:
            names[inst] = f"eco_clock_gate_{fresh}"
            fresh += 1
    declaration = re.compile(r"^(\s*\S+\s+)(\\\S+|\S+)(\s*\()$")

    def rename(line):
        match = declaration.match(line)
        if match:
            name = netlist.plain(match.group(2))
            if name in names and names[name] != name:
                return f"{match.group(1)}\\{names[name]} {match.group(3)}\n"
        return line

    with open(args.patched) as source, open(args.patched_out, "w") as output:
        for line in source:
            output.write(rename(line))
    renamed = sum(1 for old, new in names.items() if old != new)

    # stand-ins in the frozen netlist
    lines = []
    count = 0
    for inst in sorted(patched.masters):
        if patched.kind(inst) != "register" or inst in frozen.masters:
            continue
        master = patched.masters[inst]
        if netlist.family(master) != "DFFHQN":
            raise SystemExit(f"eco_pair: new register {inst} is a {master}, not a plain flop")
        clock = netlist.clock_root(patched, inst)
        if clock is None:
            raise SystemExit(f"eco_pair: new register {inst} has no clock port")
        lines.append(f"  wire eco_stand_in_{count};\n"
                     f"  {master} \\{inst}  (\n"
                     f"    .QN(eco_stand_in_{count}),\n"
                     f"    .CLK({clock}),\n"
                     f"    .D(eco_stand_in_{count})\n"
                     f"  );\n")
        count += 1
    gates = 0
    for inst in sorted(patched.masters):
        if patched.kind(inst) != "gate" or names.get(inst, inst) in frozen.masters:
            continue
        clock = netlist.clock_root(patched, inst)
        if clock is None:
            raise SystemExit(f"eco_pair: new clock gate {inst} has no clock port")
        lines.append(f"  wire eco_stand_in_gate_{gates};\n"
                     f"  wire eco_stand_in_open_{gates};\n"
                     f"  TIEHIx1_ASAP7_75t_R eco_stand_in_tie_{gates} (\n"
                     f"    .H(eco_stand_in_open_{gates})\n"
                     f"  );\n"
                     f"  {patched.masters[inst]} \\{names.get(inst, inst)}  (\n"
                     f"    .GCLK(eco_stand_in_gate_{gates}),\n"
                     f"    .CLK({clock}),\n"
                     f"    .ENA(eco_stand_in_open_{gates}),\n"
                     f"    .SE(scan_en)\n"
                     f"  );\n")
        gates += 1

    text = Path(args.frozen).read_text()
    end = text.rindex("endmodule")
    Path(args.frozen_out).write_text(text[:end] + "".join(lines) + text[end:])
    print(f"eco_pair: {len(partners)} clock gates paired, {renamed} of them renamed, "
          f"{count} stand-in registers, {gates} stand-in clock gates")


if __name__ == "__main__":
    main()
