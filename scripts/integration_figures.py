#!/usr/bin/env python3
"""Write the run-dependent tables of the integration notes from the hand-off reports.

    python3 scripts/integration_figures.py --handoff build/handoff --signoff build/signoff-full \
        --run signoff_full_5 --out doc/integration_figures.rst

The output is a generated file: doc/integration.rst includes its parts by their
markers. Every figure comes from the CSV reports that make handoff writes
(reports/timing_summary.csv, port_budgets.csv, clock_trees.csv, ir_drop.csv) and
the run and commit from the views' README.txt; the slacks between axi_clk and core_clk
come from the sign-off run's own timing lists (timing/func/*/sta.tsv). A missing file, column, mode,
corner or port group is an error, never an empty table.
"""
import argparse
import csv
import json
import os
import re
import sys

SUPPLY_V = 1.2
IR_LIMIT_PCT = 3.0
CORNERS = ("slow", "typ", "fast")


class Missing(Exception):
    pass


def read_csv(path, columns):
    if not os.path.isfile(path):
        raise Missing(f"{path}: no such file")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Missing(f"{path}: no rows")
    absent = [c for c in columns if c not in rows[0]]
    if absent:
        raise Missing(f"{path}: no column {', '.join(absent)}")
    return rows


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{what}: '{text}' is not a number")


def worst(values):
    values = [v for v in values if v is not None]
    return min(values) if values else None


def fmt(value, places=3, bold_negative=True):
    if value is None:
        return "none"
    text = f"{value:,.{places}f}"
    return f"**{text}**" if bold_negative and value < 0 else text


def table(header, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(w) for w in widths))
    out.append("")
    for row in [header] + rows:
        out.append("   * - " + row[0])
        out.extend("     - " + cell for cell in row[1:])
    out.append("")
    return out


def part(name, lines):
    return [f".. begin-{name}", ""] + lines + [f".. end-{name}", ""]


def handoff_origin(handoff):
    path = os.path.join(handoff, "README.txt")
    if not os.path.isfile(path):
        raise Missing(f"{path}: no such file")
    text = open(path).read()
    found = re.search(r"run\s+(\S+)\s+at commit\s+([0-9a-f]{7,40})", text)
    if not found:
        raise Missing(f"{path}: no 'run NAME at commit SHA' line")
    verdict = re.search(r"The\s+verdict\s+of\s+that\s+run\s+is\s+(\w+)", text)
    if not verdict:
        raise Missing(f"{path}: no verdict line")
    return found.group(1), found.group(2), verdict.group(1)


# port groups of the tables: (label, budget text or None, test on a budget row)
def is_reset(row):
    return re.search(r"rst_n\d?$", row["port"]) is not None


def is_clock(row):
    return re.fullmatch(r"(rx_clk\d|core_clk|axi_clk)", row["port"]) is not None


FUNC_GROUPS = [
    ("``rx_data*``, ``rx_ctrl*``", lambda r: re.match(r"rx_(data|ctrl)\d", r["port"])),
    ("``rx_verify*``, ``rx_respond*``", lambda r: re.match(r"rx_(verify|respond)\d", r["port"])),
    ("``out_ready``, ``desc_ready``", lambda r: r["port"] in ("out_ready", "desc_ready")),
    ("``out_*``, ``desc_*`` outputs",
     lambda r: re.match(r"(out|desc)_", r["port"]) and r["direction"] == "output"),
    ("``s_axi_*`` inputs", lambda r: r["port"].startswith("s_axi_") and r["direction"] == "input"),
    ("``s_axi_*`` outputs", lambda r: r["port"].startswith("s_axi_") and r["direction"] == "output"),
    ("``scan_in*``", lambda r: r["port"] == "scan_in"),
    ("``scan_out*``", lambda r: r["port"] == "scan_out"),
]

SHIFT_GROUPS = [
    ("``scan_in*``", lambda r: r["port"] == "scan_in"),
    ("``scan_out*``", lambda r: r["port"] == "scan_out"),
    ("other inputs", lambda r: r["direction"] == "input" and r["port"] != "scan_in"),
    ("other outputs", lambda r: r["direction"] == "output" and r["port"] != "scan_out"),
]


def budget_text(rows, what):
    pairs = sorted({(r["direction"], r["delay_max_ns"], r["delay_min_ns"]) for r in rows})
    if len(pairs) != 1:
        raise Missing(f"{what}: the group mixes budgets {pairs}")
    direction, high, low = pairs[0]
    if direction == "input" and number(low, what) > 0:
        return f"valid {high} max, {low} min"
    return f"{direction} {high}"


def port_rows(budgets, mode, groups, with_budget):
    lines = []
    for label, test in groups:
        chosen = {}
        for corner in CORNERS:
            rows = [r for r in budgets if r["mode"] == mode and r["corner"] == corner
                    and not is_reset(r) and not is_clock(r) and test(r)]
            if not rows:
                raise Missing(f"port_budgets.csv: no {label} rows in {mode} at {corner}")
            chosen[corner] = rows
        setup = {c: worst(number(r["worst_setup_slack_ns"], label) if r["worst_setup_slack_ns"] else None
                          for r in chosen[c]) for c in CORNERS}
        hold = {c: worst(number(r["worst_hold_slack_ns"], label) if r["worst_hold_slack_ns"] else None
                         for r in chosen[c]) for c in CORNERS}
        row = [label]
        if with_budget:
            row.append(budget_text(chosen["slow"], label))
        row += [fmt(setup[c]) for c in CORNERS] + [fmt(hold[c]) for c in CORNERS]
        lines.append(row)
    return lines


def receive_rows(budgets):
    lines = []
    for port in range(4):
        row = [f"{port}"]
        for corner in ("slow", "fast"):
            rows = [r for r in budgets if r["mode"] == "func" and r["corner"] == corner
                    and re.fullmatch(rf"rx_(data|ctrl){port}", r["port"])]
            if len(rows) != 2:
                raise Missing(f"port_budgets.csv: receive inputs of port {port} at {corner}")
            row.append(fmt(worst(number(r["worst_setup_slack_ns"], r["port"]) for r in rows)))
            row.append(fmt(worst(number(r["worst_hold_slack_ns"], r["port"]) for r in rows)))
        lines.append(row)
    return lines


def clock_rows(trees, budgets):
    def tree(mode, corner, clock):
        rows = [r for r in trees if r["mode"] == mode and r["corner"] == corner and r["clock"] == clock]
        if len(rows) != 1:
            raise Missing(f"clock_trees.csv: {clock} in {mode} at {corner}")
        return rows[0]

    def reference(mode, corner, clock):
        found = {r["reference_arrival_ns"] for r in budgets
                 if r["mode"] == mode and r["corner"] == corner and r["clock"] == clock
                 and r["reference_arrival_ns"]}
        if len(found) != 1:
            raise Missing(f"port_budgets.csv: {len(found)} reference arrivals of {clock} in {mode} at {corner}")
        return number(found.pop(), clock)

    lines = []
    for mode, clock in [("func", c) for c in ("rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "core_clk", "axi_clk")] \
            + [("shift", "scan_clk")]:
        slow, fast = tree(mode, "slow", clock), tree(mode, "fast", clock)
        row = [f"``{clock}``" + (" (shift)" if mode == "shift" else ""), f"{int(slow['sinks']):,}"]
        for entry in (slow, fast):
            row += [fmt(number(entry["insertion_max_ns"], clock)), fmt(number(entry["insertion_min_ns"], clock)),
                    fmt(number(entry["skew_ns"], clock))]
        row.append(f"{fmt(reference(mode, 'slow', clock))} / {fmt(reference(mode, 'fast', clock))}")
        lines.append(row)
    return lines


def ir_rows(drops):
    lines = []
    limit_mv = SUPPLY_V * 1000 * IR_LIMIT_PCT / 100
    rails = {r["rail"]: r for r in drops}
    for rail in ("VDD", "VSS"):
        if rail not in rails:
            raise Missing(f"ir_drop.csv: no {rail} row")
        drop = number(rails[rail]["worst_drop_mv"], rail)
        left = limit_mv - drop
        lines.append([f"``{rail}``", f"{drop:.2f}", f"{100 * drop / (SUPPLY_V * 1000):.2f}%",
                      rails[rail]["feed_points"], f"{left:.2f}", f"{100 * left / (SUPPLY_V * 1000):.2f}%"])
    return lines


# in shift mode test_mode holds every synchronised reset inactive, so no removal check has an endpoint
NO_ENDPOINTS = {("shift", "removal")}


def summary_rows(summary):
    lines = []
    for mode in ("func", "shift"):
        for check in ("setup", "hold", "recovery", "removal"):
            row = [f"``{mode}``", check]
            for corner in CORNERS:
                rows = [r for r in summary if r["mode"] == mode and r["corner"] == corner and r["check"] == check]
                if not rows and (mode, check) in NO_ENDPOINTS:
                    row.append("no endpoints")
                    continue
                if len(rows) != 1:
                    raise Missing(f"timing_summary.csv: {check} in {mode} at {corner}")
                row.append(fmt(number(rows[0]["worst_slack_ns"], check)))
            lines.append(row)
    return lines


def power_mw(signoff):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"{path}: no such file")
    figures = json.load(open(path)).get("figures", {})
    if "power_mw" not in figures:
        raise Missing(f"{path}: no power_mw figure")
    return float(figures["power_mw"])


def crossing_slacks(signoff):
    """Worst setup and hold slack between axi_clk and core_clk registers, slow and fast, from the
    sign-off's per-endpoint slack list (each endpoint's worst path only)."""
    found = {}
    for corner, folder in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")):
        path = os.path.join(signoff, "timing", "func", folder, "sta.tsv")
        if not os.path.isfile(path):
            raise Missing(f"{path}: no such file")
        clock_of, slacks = {}, []
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink" and len(fields) >= 4:
                    clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
                elif fields[0] == "slack":
                    if len(fields) < 7:
                        raise Missing(f"{path}: unparsed slack line {line.strip()}")
                    slacks.append(fields)
        if not clock_of or not slacks:
            raise Missing(f"{path}: no sink or slack lines")
        for fields in slacks:
            check, slack, end, start = fields[2], number(fields[4], path), fields[5], fields[6]
            pair = (clock_of.get(start.rsplit("/", 1)[0]), clock_of.get(end.rsplit("/", 1)[0]))
            if check in ("setup", "hold") and pair in (("axi_clk", "core_clk"), ("core_clk", "axi_clk")):
                key = (corner, check) + pair
                found[key] = min(found.get(key, slack), slack)
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            for pair in (("axi_clk", "core_clk"), ("core_clk", "axi_clk")):
                if (corner, check) + pair not in found:
                    raise Missing(f"sta.tsv: no {check} endpoint from {pair[0]} to {pair[1]} at {corner}")
    return found


def crossing_lines(found):
    rows = []
    for pair in (("axi_clk", "core_clk"), ("core_clk", "axi_clk")):
        for check in ("setup", "hold"):
            rows.append([f"``{pair[0]}`` to ``{pair[1]}``", check,
                         fmt(found[("slow", check) + pair]), fmt(found[("fast", check) + pair])])
    # axi_clk late by d: launches from axi_clk lose d of setup, captures in axi_clk lose d of hold
    late = min(min(found[(c, "setup", "axi_clk", "core_clk")], found[(c, "hold", "core_clk", "axi_clk")])
               for c in ("slow", "fast"))
    early = min(min(found[(c, "hold", "axi_clk", "core_clk")], found[(c, "setup", "core_clk", "axi_clk")])
                for c in ("slow", "fast"))
    text = [f"From these, ``axi_clk`` may arrive at its pin at most {early:.2f} ns before and at most",
            f"{late:.2f} ns after the rising edge of ``core_clk`` that it is aligned with. These bounds are",
            "estimates: the list holds each endpoint's worst path only, so a crossing path behind a worse",
            "path of the same domain is not in it.", ""]
    return table(["Paths", "Check", "Slow (ns)", "Fast (ns)"], rows) + text


def build(handoff, run, signoff):
    reports = os.path.join(handoff, "reports")
    handoff_run, commit, verdict = handoff_origin(handoff)
    budgets = read_csv(os.path.join(reports, "port_budgets.csv"),
                       ["mode", "corner", "port", "direction", "clock", "delay_max_ns", "delay_min_ns",
                        "reference_arrival_ns", "worst_setup_slack_ns", "worst_hold_slack_ns"])
    trees = read_csv(os.path.join(reports, "clock_trees.csv"),
                     ["mode", "corner", "clock", "sinks", "insertion_max_ns", "insertion_min_ns", "skew_ns"])
    drops = read_csv(os.path.join(reports, "ir_drop.csv"), ["rail", "worst_drop_mv", "feed_points"])
    summary = read_csv(os.path.join(reports, "timing_summary.csv"), ["mode", "corner", "check", "worst_slack_ns"])

    out = [
        ".. Generated by scripts/integration_figures.py from the reports of make handoff; do not edit.",
        f".. Sign-off run {run}, hand-off run {handoff_run}, commit {commit}.",
        "",
    ]
    out += part("source", [
        f"Every figure in the tables below is from {run}, a ``make signoff`` run from a clean",
        f"checkout (verdict {verdict}), as written into the hand-off reports by {handoff_run}",
        f"(``make handoff`` at commit {commit} on the same database).",
        "",
    ])
    power = power_mw(signoff)
    out += part("ir", table(["Rail", "Block, worst (mV)", "Block, of 1.2 V", "Feed points",
                             "Left for the chip grid (mV)", "Left, of 1.2 V"], ir_rows(drops)) + [
        f"These drops are estimates, because the power behind them ({power:.1f} mW, about",
        f"{power / SUPPLY_V:.0f} mA on each rail) was computed at the typical corner with the activity of the",
        "testbench's sustained four-port workload.", ""])
    out += part("clocks", table(["Clock", "Sinks", "Latest, slow (ns)", "Earliest, slow (ns)", "Skew, slow (ns)",
                                 "Latest, fast (ns)", "Earliest, fast (ns)", "Skew, fast (ns)",
                                 "Reference, slow / fast (ns)"], clock_rows(trees, budgets)))
    out += part("summary", table(["Mode", "Check", "Slow (ns)", "Typ (ns)", "Fast (ns)"], summary_rows(summary)))
    out += part("func-ports", table(["Ports", "Budget", "Setup slow", "Setup typ", "Setup fast",
                                     "Hold slow", "Hold typ", "Hold fast"],
                                    port_rows(budgets, "func", FUNC_GROUPS, True), [22, 18, 10, 10, 10, 10, 10, 10]))
    out += part("receive", table(["Port", "Setup slow", "Hold slow", "Setup fast", "Hold fast"],
                                 receive_rows(budgets)))
    out += part("shift-ports", table(["Ports", "Setup slow", "Setup typ", "Setup fast",
                                      "Hold slow", "Hold typ", "Hold fast"],
                                     port_rows(budgets, "shift", SHIFT_GROUPS, False), [40, 10, 10, 10, 10, 10, 10]))
    out += part("crossing", crossing_lines(crossing_slacks(signoff)))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="folder that make handoff wrote")
    parser.add_argument("--run", required=True, help="name of the sign-off run that the views are from")
    parser.add_argument("--signoff", required=True, help="output folder of that sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = build(args.handoff, args.run, args.signoff)
    except Missing as error:
        print(f"integration_figures: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"integration_figures: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
