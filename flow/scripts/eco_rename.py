#!/usr/bin/env python3
"""Carry a written ECO patch over to a netlist whose cells were renamed.

A written patch (eco/eco2_cells.txt) names frozen nets by a driver or a
load pin: frozen:INST@PIN, old:INST@PIN and drive INST@PIN. Synthesis
numbers its cells over the whole design, so a change in one module renames
cells in the others. For each named pin this script simulates the netlist
that the patch was written on and the new frozen netlist with the same
random values on ports, register outputs and macro outputs (eco_diff.py's
Design), and names a pin of the new netlist whose net has the same values.

A pin that finds only the inverted net, or none, is listed and left as it
was, and the script exits 1. The result is proved as before by
eco_diff.py --given in the revision's build; this script proves nothing.

    eco_rename.py --old OLD.json --new FROZEN.json --liberty LIB... \
        --given eco/eco2_cells.txt --out NEW.txt
"""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_diff import Design, FLAVOUR, read_liberty, read_top  # noqa: E402

REFERENCE = re.compile(r"(frozen:|old:|^drive )([^ @]+)@(\w+(?:\[\d+\])?)")
BUFFERS = {"BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx12f",
           "BUFx16f", "BUFx24", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"}


def bit_of(design, instance, pin):
    cell = design.cells.get(instance)
    if cell is None or pin not in cell["connections"]:
        return None
    bit = cell["connections"][pin][0]
    return None if isinstance(bit, str) else bit


def candidates(design):
    """Signature -> pins of the new netlist that carry it, best first: a
    synthesized driver before a repair cell and a buffer, a port last."""
    table = defaultdict(list)
    for bit, (name, label) in design.driver.items():
        if name == "":
            continue
        kind = FLAVOUR.sub("", design.cells[name]["type"])
        rank = 2 if kind in BUFFERS else (0 if re.search(r"/_\d+_$", name) else 1)
        table[design.signature.get(bit)].append((rank, name, label, "driver"))
    for bit, sinks in design.sinks.items():
        if bit in design.driver and design.driver[bit][0] == "":
            for name, label in sinks:
                table[design.signature.get(bit)].append((3, name, label, "load"))
    for pins in table.values():
        pins.sort()
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--given", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--candidates", help="write every matching pin of the new netlist for each named pin")
    args = parser.parse_args()

    functions, stateful = read_liberty(args.liberty)
    old = Design(read_top(args.old), functions, stateful, args.width)
    new = Design(read_top(args.new), functions, stateful, args.width)
    table = candidates(new)

    # Free variables that only one side has make every net behind them differ
    old_free = set(old.registers) | {n for n, k in old.kind.items() if k == "box"}
    new_free = set(new.registers) | {n for n, k in new.kind.items() if k == "box"}
    print(f"free variables: {len(old_free & new_free)} in both, {len(old_free - new_free)} only in the old "
          f"netlist, {len(new_free - old_free)} only in the new one")

    mapping = {}
    misses = []
    rare = []
    choices = {}
    text = open(args.given).read()
    lines = text.splitlines()
    out = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            out.append(line)
            continue

        def replace(match):
            prefix, instance, pin = match.group(1), match.group(2), match.group(3)
            key = (instance, pin)
            if key not in mapping:
                bit = bit_of(old, instance, pin)
                if bit is None:
                    mapping[key] = None
                    misses.append(f"line {number}: {instance}@{pin} is not in the old netlist")
                else:
                    value = old.signature[bit]
                    ones = bin(value).count("1")
                    if min(ones, args.width - ones) < args.width // 64:
                        rare.append(f"line {number}: {instance}@{pin} takes its rare value in only "
                                    f"{min(ones, args.width - ones)} of {args.width} patterns, "
                                    f"pins of the new netlist that match: "
                                    + (", ".join(f"{n}@{l}" for _, n, l, _ in table.get(value, [])) or "none"))
                    same = bit_of(new, instance, pin)
                    if same is not None and new.signature.get(same) == value:
                        mapping[key] = key
                    elif table.get(value):
                        choices[key] = table[value]
                        # Within a rank, a pin in the module of the old one
                        scope = instance.rsplit("/", 1)[0]
                        rank, name, label, how = min(
                            table[value], key=lambda pin: (pin[0], pin[1].rsplit("/", 1)[0] != scope, pin[1]))
                        if prefix.startswith("drive") and how != "driver":
                            mapping[key] = None
                            misses.append(f"line {number}: {instance}@{pin} is driven again, "
                                          f"but its net is a port of the new netlist")
                        else:
                            mapping[key] = (name, label)
                    elif table.get(old.all ^ value):
                        mapping[key] = None
                        name, label = table[old.all ^ value][0][1:3]
                        misses.append(f"line {number}: {instance}@{pin} is found only inverted, "
                                      f"at {name}@{label}")
                    else:
                        mapping[key] = None
                        misses.append(f"line {number}: {instance}@{pin} has no net of the same function")
            target = mapping[key]
            if target is None:
                return match.group(0)
            return f"{prefix}{target[0]}@{target[1]}"

        out.append(REFERENCE.sub(replace, line))

    renamed = sum(1 for key, target in mapping.items() if target is not None and target != key)
    kept = sum(1 for key, target in mapping.items() if target == key)
    print(f"{len(mapping)} pins named: {renamed} renamed, {kept} unchanged, {len(misses)} not found")
    for miss in misses:
        print("MISS " + miss)
    for line in rare:
        print("RARE " + line)
    if args.candidates:
        with open(args.candidates, "w") as handle:
            for (instance, pin), pins in choices.items():
                handle.write(f"{instance}@{pin}: " + " ".join(f"{n}@{l}" for _, n, l, _ in pins) + "\n")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
