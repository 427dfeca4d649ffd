#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

# power of one sign-off run by kind of cell, by unit and by register group, from its power/instances.tsv

parser = argparse.ArgumentParser()
parser.add_argument("instances", type=Path, help="power/instances.tsv of a sign-off run")
parser.add_argument("--groups", type=int, default=40, help="register groups to list")
arguments = parser.parse_args()

rows = [line.split("\t") for line in arguments.instances.read_text().splitlines()]
if not rows or rows[0][:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    sys.exit(f"{arguments.instances}: not an instance power table")
rows = rows[1:]
if not rows:
    sys.exit(f"{arguments.instances}: no instance")


CLOCK_TREE_PREFIXES = ("clkbuf", "clkload", "clock_", "gate_drive", "gate_leaf_drive", "axi_clock_delay", "read_clock_delay",
                       "capture_clock", "capture_leaf", "core_clk_test_root", "write_clock")


def kind(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gate"
    # the tree builder's cells and those that flow/cts.tcl adds around the gates, spines and roots
    if name.startswith(CLOCK_TREE_PREFIXES) or re.search(r"\.u_mux$|_u_mux_root\d+$", name):
        return "clock tree"
    if cell.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dllr", "sg13g2_dlhq", "sg13g2_dllrq")):
        return "register"
    return "logic"


def unit(name):
    name = re.sub(r"^g_port\[\d\]", "g_port[*]", name)
    parts = name.split(".")
    if not parts[0].startswith(("g_port", "u_")):
        return "top level (tree, repair, ties)"
    if parts[0] == "g_port[*]" and len(parts) > 2:
        head = parts[:2]
        if parts[1] == "u_rx" and len(parts) > 3 and parts[2].startswith("u_"):
            head = parts[:3]
        return ".".join(head)
    return parts[0]


def register_group(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\.g_slice\[\*\]\.(u_gate\.u_gate|slice_value)$", "", name)
    return name


totals = collections.Counter()
parts = collections.Counter()
units = collections.Counter()
groups = collections.Counter()
group_flops = collections.Counter()
counts = collections.Counter()
for row in rows:
    if len(row) != 6:
        sys.exit(f"{arguments.instances}: unparsed line {' '.join(row)}")
    name, cell = row[0], row[1]
    internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:6])
    what = kind(name, cell)
    totals[what] += total
    counts[what] += 1
    parts["internal"] += internal
    parts["switching"] += switching
    parts["leakage"] += leakage
    units[unit(name)] += total
    if what in ("register", "clock gate"):
        group = register_group(name)
        groups[group] += total
        if what == "register":
            group_flops[group] += 1

power = sum(totals.values())
print(f"total {power:.2f} mW over {len(rows)} instances "
      f"(internal {parts['internal']:.2f}, switching {parts['switching']:.2f}, leakage {parts['leakage']:.3f})")
print()
print(f"{'kind of cell':<34} {'cells':>7} {'mW':>8} {'share':>7}")
for what, milliwatts in totals.most_common():
    print(f"{what:<34} {counts[what]:>7} {milliwatts:>8.2f} {100 * milliwatts / power:>6.1f}%")
print()
print(f"{'unit (four ports summed)':<34} {'mW':>8} {'share':>7}")
for name, milliwatts in units.most_common():
    print(f"{name:<34} {milliwatts:>8.2f} {100 * milliwatts / power:>6.1f}%")
print()
print(f"{'register group (flops and their gates)':<70} {'flops':>6} {'mW':>8}")
for name, milliwatts in groups.most_common(arguments.groups):
    print(f"{name:<70} {group_flops[name]:>6} {milliwatts:>8.3f}")
