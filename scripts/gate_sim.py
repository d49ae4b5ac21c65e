#!/usr/bin/env python3
"""Inputs for the gate-level simulations of the routed netlist."""

import argparse
import csv
import re
import sys
from pathlib import Path

THRESHOLDS = ("L", "SL")


def read_chains(path):
    chains = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    return [chains[index] for index in sorted(chains)]


def is_flop(row):
    return row["position"] != "-"


def write_include(args):
    chains = read_chains(args.chains)
    lengths = []
    inverts = []
    for rows in chains:
        flops = [row for row in rows if is_flop(row)]
        lengths.append(len(flops))

        # The scan flops have only QN, so every one of them inverts.
        inverting = sum(1 for row in flops if row["cell"].startswith("SDF"))
        inverts.append(inverting % 2)

    text = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST_CHAIN = {max(lengths)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};",
    ]
    Path(args.output).write_text("\n".join(text) + "\n")


def write_models(args):
    # Only the RVT cells have models in the kit. The other thresholds share
    # their function, so we rename the modules and leave out the primitives,
    # which the RVT files already define.
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    module = re.compile(r"^module\s+.*?^endmodule\b", re.S | re.M)
    for source in args.models:
        text = Path(source).read_text()
        modules = "\n\n".join(module.findall(text))
        for threshold in THRESHOLDS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", modules)
            name = Path(source).name.replace("_RVT_", f"_{threshold}VT_")
            (output / name).write_text("`timescale 1ns/10ps\n\n" + renamed + "\n")


def write_broken(args):
    # Bypass one flop in the middle of a chain: its successor takes its scan
    # input from the flop before, and the bypassed flop feeds itself.
    rows = [row for row in read_chains(args.chains)[args.chain] if is_flop(row)]
    middle = len(rows) // 2
    bypassed = rows[middle]["instance"]
    successor = rows[middle + 1]["instance"]

    text = Path(args.netlist).read_text()
    pins = {}
    for name in (bypassed, successor):
        start = text.index("\\" + name + " ")
        end = text.index(");", start)
        pins[name] = (start, end, dict(re.findall(r"\.(\w+)\(([^()]*)\)", text[start:end + 1])))

    replacements = {
        bypassed: pins[bypassed][2]["QN"],
        successor: pins[bypassed][2]["SI"],
    }
    for name in sorted(replacements, key=lambda item: pins[item][0], reverse=True):
        start, end, _ = pins[name]
        cell = re.sub(r"\.SI\([^()]*\)", f".SI({replacements[name]})", text[start:end])
        text = text[:start] + cell + text[end:]

    Path(args.output).write_text(text)
    print(f"broken: chain {args.chain} bypasses {bypassed} at position {middle}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    include = commands.add_parser("chains", help="chain lengths and inversions as an include")
    include.add_argument("chains")
    include.add_argument("output")
    include.set_defaults(run=write_include)

    models = commands.add_parser("models", help="cell models for the LVT and SLVT cells")
    models.add_argument("output")
    models.add_argument("models", nargs="+")
    models.set_defaults(run=write_models)

    broken = commands.add_parser("broken", help="a copy of the netlist with one chain link wrong")
    broken.add_argument("netlist")
    broken.add_argument("chains")
    broken.add_argument("output")
    broken.add_argument("--chain", type=int, default=5)
    broken.set_defaults(run=write_broken)

    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
