#!/usr/bin/env python3
# ============================================================================
# power_table.py : sign-off power by part, tree level, gate and unit
# ============================================================================
"""Tables of where the power goes, from the sign-off command's power/instances.tsv
and the clock tree table of scripts/report_clock_tree.tcl on the same database."""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"power_table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    try:
        with open(path) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(file, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path}:{number}: {len(fields)} fields")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    fail(f"{path}:{number}: a power that is not a number")
                rows[fields[0]] = (fields[1], *values)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_tree(path):
    stages = {}
    sinks = {}
    try:
        with open(path) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header != ["kind", "instance", "master", "level", "gate"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(file, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    fail(f"{path}:{number}: {len(fields)} fields")
                kind, name, master, level, gate = fields
                name = name.replace("\\", "")
                gate = gate.replace("\\", "")
                if kind == "sink":
                    sinks[name] = (master, gate)
                elif kind in ("repeater", "gate"):
                    stages[name] = (kind, master, int(level), gate)
                else:
                    fail(f"{path}:{number}: unknown kind {kind}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not stages or not sinks:
        fail(f"{path} holds no tree")
    return stages, sinks


def unit_of(name):
    parts = name.split("/")
    if parts[0] == "u_proc" and len(parts) > 2:
        return parts[1]
    return parts[0] if len(parts) > 1 else "top level"


def part_of(cell, name, stages):
    if name in stages:
        return "clock gates" if stages[name][0] == "gate" else "clock buffers and inverters"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if re.match(r"sg13g2_s?dfr|sg13g2_s?df|sg13g2_dll", cell):
        return "flops and latches"
    if re.match(r"sg13g2_(decap|fill|antenna)", cell):
        return "fill, decap and antenna"
    return "logic"


def mw(value):
    return f"{value * 1e3:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("tree")
    parser.add_argument("--wire-um", type=float, required=True)
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    stages, sinks = read_tree(arguments.tree)
    missing = [name for name in list(stages) + list(sinks) if name not in instances]
    if missing:
        fail(f"{len(missing)} tree cells or sinks have no power row, first {missing[0]}")

    total = sum(row[4] for row in instances.values())

    # ---- by part ----
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in instances.items():
        part = parts[part_of(cell, name, stages)]
        part[0] += 1
        part[1] += internal
        part[2] += switching
        part[3] += power
    print(f"POWER total {total * 1e3:.3f} mW over {len(instances)} instances")
    print()
    print(f"{'part':30} {'cells':>8} {'internal':>8} {'switch':>8} {'total':>8}  (mW)")
    for part, (count, internal, switching, power) in sorted(parts.items(), key=lambda item: -item[1][3]):
        print(f"PART {part:25} {count:8d} {mw(internal)} {mw(switching)} {mw(power)}")

    # ---- tree cells by level and master ----
    levels = collections.defaultdict(lambda: [0, 0.0])
    masters = collections.defaultdict(lambda: [0, 0.0])
    for name, (kind, master, level, gate) in stages.items():
        power = instances[name][4]
        levels[level][0] += 1
        levels[level][1] += power
        masters[master][0] += 1
        masters[master][1] += power
    print()
    print("Tree cells by level from the clock port; a cell's power holds its output net's switching.")
    print(f"{'level':>10} {'cells':>8} {'total':>8}  (mW)")
    for level in sorted(levels):
        print(f"LEVEL {level:4d} {levels[level][0]:8d} {mw(levels[level][1])}")
    print()
    for master in sorted(masters):
        print(f"MASTER {master:18} {masters[master][0]:6d} {mw(masters[master][1])}")

    # ---- by gate ----
    # A gate's subtree: the gate, the tree cells whose nearest gate it is, and
    # the flops' whole power (their clock pins dominate).
    gates = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (kind, master, level, gate) in stages.items():
        if kind == "gate":
            gates[name][1] += instances[name][4]
        elif gate not in ("clk_core", "clk_fabric"):
            gates[gate][2] += instances[name][4]
    for name, (master, gate) in sinks.items():
        gates[gate][0] += 1
        gates[gate][3] += instances[name][4]
    print()
    print("Clock gates and the clock ports, with the sinks below each: gate cell, tree cells and sinks in mW.")
    print(f"{'gate':58} {'sinks':>6} {'gate':>8} {'tree':>8} {'sinks':>8}")
    for gate, (count, own, tree, sink_power) in sorted(gates.items(), key=lambda item: -item[1][3]):
        print(f"GATE {gate:53} {count:6d} {mw(own)} {mw(tree)} {mw(sink_power)}")

    # ---- ungated sinks by unit ----
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (master, gate) in sinks.items():
        unit = units[unit_of(name)]
        if gate in ("clk_core", "clk_fabric"):
            unit[0] += 1
            unit[2] += instances[name][4]
        else:
            unit[1] += 1
            unit[3] += instances[name][4]
    print()
    print(f"{'unit':30} {'free':>6} {'gated':>6} {'free mW':>8} {'gated mW':>8}")
    for unit, (free, gated, free_power, gated_power) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"UNIT {unit:25} {free:6d} {gated:6d} {mw(free_power)} {mw(gated_power)}")

    # ---- per sink ----
    tree_power = sum(instances[name][4] for name in stages)
    sink_power = sum(instances[name][4] for name in sinks)
    print()
    print(f"SINKS {len(sinks)} clock sinks, tree cells {len(stages)}, tree power {tree_power * 1e3:.3f} mW, "
          f"sink power {sink_power * 1e3:.3f} mW")
    print(f"WIRE clock wire {arguments.wire_um:.0f} um, {arguments.wire_um / len(sinks):.1f} um per sink")
    print(f"PER_SINK tree {tree_power / len(sinks) * 1e6:.2f} uW, tree and sink {(tree_power + sink_power) / len(sinks) * 1e6:.2f} uW")


if __name__ == "__main__":
    main()
