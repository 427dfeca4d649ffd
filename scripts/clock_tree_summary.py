#!/usr/bin/env python3
import argparse
import collections
import json
import re
import subprocess
import sys
from fnmatch import fnmatch
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", type=Path, help="reports directory of make clock-tree-report")
parser.add_argument("--power", type=Path, help="power/instances.tsv of a sign-off run")
arguments = parser.parse_args()

DOMAINS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "core_clk", "axi_clk"]


def table(path, columns, empty=False):
    if not path.exists():
        sys.exit(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        sys.exit(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            sys.exit(f"{path}: unparsed line {line}")
        rows.append(dict(zip(columns, fields)))
    if not rows and not empty:
        sys.exit(f"{path}: no rows")
    return rows


chains = table(arguments.reports / "clock_tree_chains.tsv",
               ["head", "tail", "domain", "cells", "length", "delay_ns", "top_level", "drives", "registers", "latest_ns", "earliest_ns"], empty=True)
network = {row["instance"]: row for row in table(arguments.reports / "clock_tree_cells.tsv", ["instance", "cell", "domain", "place"])}

if not arguments.power:
    print()
    print("clock network power: not measured, no POWER given")
    sys.exit(0)

# power of the clock network by kind of cell, from the sign-off's instance table
rows = table(arguments.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
TREE = [("tree builder buffers", "clkbuf*"), ("dummy loads", "clkload*"), ("reader spines", "capture_clock*"),
        ("reader spine leaves", "capture_leaf*"), ("port-stop gate drivers", "gate_drive*"),
        ("shift-mode root", "core_clk_test_root"), ("domain roots", "*_root*"), ("sram write clocks", "write_clock*"),
        ("sram read clock delays", "read_clock_delay*"), ("axi leg delays", "axi_clock_delay*"),
        ("fanout splits", "clock_split*"), ("root muxes", "*.u_mux")]


def kind(name, cell):
    on_network = name in network
    if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "gates", cell
    if fnmatch(name, "clock_trim*") or fnmatch(name, "clock_pad*") or (on_network and cell.startswith("sg13g2_dlygate")):
        return "padding", cell
    if fnmatch(name, "gate_leaf_drive*"):
        return "gate drivers", "gate_leaf_drive*"
    for label, pattern in TREE:
        if fnmatch(name, pattern) and (pattern != "*.u_mux" or on_network):
            return "root, trunk and tree buffers", f"{label} ({pattern})"
    if on_network:
        return "other cells on the clock network", re.sub(r"\d+$", "*", name)
    if fnmatch(name, "hold*") or cell.startswith("sg13g2_dlygate"):
        return "hold buffers", cell
    return None, None


power = collections.defaultdict(float)
internal = collections.defaultdict(float)
count = collections.Counter()
by_domain = collections.defaultdict(float)
padding_by_domain = collections.defaultdict(float)
seen = set()
off_network = []
for row in rows:
    name, cell = row["instance"], row["cell"]
    group, item = kind(name, cell)
    if group is None:
        continue
    milliwatts = float(row["total_w"]) * 1e3
    power[group, item] += milliwatts
    count[group, item] += 1
    if group != "hold buffers" and name not in network:
        off_network.append(name)
    if name in network:
        seen.add(name)
        by_domain[network[name]["domain"], group] += milliwatts
        if group == "padding":
            padding_by_domain[network[name]["domain"]] += milliwatts
            internal[network[name]["domain"]] += float(row["internal_w"]) * 1e3
missing = sorted(set(network) - seen)
if missing:
    sys.exit(f"{arguments.power}: {len(missing)} clock network cells have no power, {' '.join(missing[:5])}")

CLOCK_GROUPS = ["root, trunk and tree buffers", "gate drivers", "padding", "gates", "other cells on the clock network"]


def print_group(group):
    items = sorted(item for (kind_group, item) in power if kind_group == group)
    print(f"{group:<34} {sum(count[group, item] for item in items):>7} {sum(power[group, item] for item in items):>8.2f}")
    for item in items:
        if item != group:
            print(f"  {item:<32} {count[group, item]:>7} {power[group, item]:>8.3f}")


print()
print(f"clock network power at typical on the workload ({arguments.power})")
print(f"{'kind':<34} {'cells':>7} {'mW':>8}")
for group in CLOCK_GROUPS:
    print_group(group)
clock_total = sum(value for (group, item), value in power.items() if group in CLOCK_GROUPS)
clock_cells = sum(value for (group, item), value in count.items() if group in CLOCK_GROUPS)
print(f"{'clock network':<34} {clock_cells:>7} {clock_total:>8.2f}")
if off_network:
    print(f"{len(off_network)} of these cells are named as clock cells but found on no clock net: {' '.join(off_network[:5])}")
print()
print_group("hold buffers")

print()
print(f"{'domain':<10}" + "".join(f"{group.split(',')[0].split(' on ')[0]:>14}" for group in CLOCK_GROUPS) + f"{'all':>9}")
for domain in DOMAINS:
    values = [by_domain[domain, group] for group in CLOCK_GROUPS]
    print(f"{domain:<10}" + "".join(f"{value:>14.2f}" for value in values) + f"{sum(values):>9.2f}")

print()
print(f"{'padding by domain':<18} {'cells':>7} {'mW':>8} {'internal':>9} {'delay_ns':>9} {'mW_per_ns':>10} {'internal_per_ns':>16}")
for domain in DOMAINS:
    cells = sum(int(chain["cells"]) for chain in chains if chain["domain"] == domain)
    delay = sum(float(chain["delay_ns"]) for chain in chains if chain["domain"] == domain)
    if cells:
        print(f"{domain:<18} {cells:>7} {padding_by_domain[domain]:>8.2f} {internal[domain]:>9.2f} {delay:>9.1f} "
              f"{padding_by_domain[domain] / delay:>10.4f} {internal[domain] / delay:>16.4f}")

# the same table summed by scripts/power_breakdown.py, and the sign-off's own clock group
breakdown = subprocess.run([sys.executable, str(Path(__file__).with_name("power_breakdown.py")), str(arguments.power), "--groups", "0"],
                           capture_output=True, text=True)
if breakdown.returncode != 0:
    sys.exit(f"power_breakdown.py failed: {breakdown.stderr.strip()}")
found = dict(re.findall(r"^(clock tree|clock gate)\s+\d+\s+([\d.]+)\s", breakdown.stdout, re.MULTILINE))
if sorted(found) != ["clock gate", "clock tree"]:
    sys.exit("power_breakdown.py printed no clock tree or clock gate row")
breakdown_total = float(found["clock tree"]) + float(found["clock gate"])
print()
print(f"clock network here {clock_total:.2f} mW, power_breakdown.py {breakdown_total:.2f} mW "
      f"(clock tree {found['clock tree']}, clock gate {found['clock gate']}), difference {clock_total - breakdown_total:+.2f} mW")
report = arguments.power.parent.parent / "report.json"
if report.exists():
    signoff = json.loads(report.read_text())["figures"]["clock_power_mw"]
    print(f"sign-off clock group {signoff:.2f} mW ({report}), difference {clock_total - signoff:+.2f} mW")
else:
    print(f"sign-off clock group not compared: no {report}")
