import argparse
import json
import os
import sys
import textwrap

TOP = "mmr_frontend"
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")

VIEWS = [
    (f"{TOP}.gds", "layout with the kit's cell and SRAM layouts"),
    (f"{TOP}.lef", "abstract: pins, obstructions, antenna data on the signal pins"),
] + [
    (f"{TOP}.{corner}.lib", f"timing view of the functional mode at the {corner} corner") for corner in CORNERS
] + [
    (f"{TOP}.v", "netlist without supply pins"),
    (f"{TOP}.pg.v", "netlist with supply pins"),
    (f"{TOP}.spef", "parasitics extracted from the routed database, for every corner"),
] + [
    (f"{TOP}.{mode}.{corner}.sdc", f"constraints of the {mode} mode with port delays resolved at the {corner} corner")
    for mode in MODES for corner in CORNERS
] + [
    (f"{TOP}.pins.csv", "every pin shape with its side, layer and offset from the west edge, west to east"),
] + [
    (f"reports/timing/{mode}.{corner}.{report}.rpt", f"worst {paths} paths of the {mode} mode at the {corner} corner")
    for mode in MODES for corner in CORNERS for report, paths in (("setup", "setup and recovery"), ("hold", "hold and removal"))
] + [
    ("reports/timing_summary.csv", "worst setup, hold, recovery and removal slack per mode and corner"),
    ("reports/worst_paths.csv", "worst setup, hold and clock gating path per mode and corner, with its clocks"),
    ("reports/port_budgets.csv", "port delays per bus and the worst slack against them"),
    ("reports/clock_trees.csv", "clock insertion delay and skew per domain, mode and corner"),
    ("reports/ir_drop.csv", "worst static drop per rail"),
    ("reports/ir_feed_points.csv", "the feed points of the static IR analysis"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    # every view, and none empty
    missing = [name for name, _ in VIEWS
               if not os.path.isfile(os.path.join(arguments.handoff, name)) or os.path.getsize(os.path.join(arguments.handoff, name)) == 0]
    if missing:
        sys.exit("handoff views: missing or empty: " + " ".join(missing))

    with open(os.path.join(arguments.signoff, "report.json")) as handle:
        report = json.load(handle)
    digest = [value for path, value in report["inputs"].items() if path.endswith("/final.odb")][0]
    open_checks = sorted(name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a"))
    corner_notes = report["checks"].get("corners", {}).get("notes", [])

    width = max(len(name) for name, _ in VIEWS)
    table = [f"{'file':<{width}}  {'bytes':>11}  content"]
    for name, content in VIEWS:
        table.append(f"{name:<{width}}  {os.path.getsize(os.path.join(arguments.handoff, name)):>11}  {content}")

    sections = [
        (None, [
            f"These views of the {TOP} block were written by make handoff in run {arguments.run} at commit "
            f"{arguments.commit}, from the routed database {arguments.database} (sha256 {digest[:12]}). The timing "
            f"and IR reports are taken from the sign-off output folder {arguments.signoff}, whose run checked the "
            f"same database. The verdict of that run is {report['verdict']}. Checks that did not pass there: "
            f"{', '.join(open_checks) or 'none'}.",
            "\n".join(table),
        ]),
        ("Parasitics", [
            f"The IHP SG13G2 platform has one set of extraction rules, and these are nominal. The extraction "
            f"therefore does not depend on the corner, so {TOP}.spef serves every corner: the slow, typical and "
            f"fast sessions of this run extracted identical parasitics. The Liberty views are written on these "
            f"nominal parasitics.",
            "The sign-off run derives its slow and fast parasitics from the same rules, as its corner check notes: "
            f"\"{'; '.join(corner_notes) or 'no note given'}\". Its slow and fast reports therefore differ "
            "slightly from timing on the Liberty views, while its typical reports rest on the same parasitics.",
        ]),
        ("Timing views", [
            "Each Liberty view models the functional mode at one corner and was written in a session that had "
            "only that corner loaded. The inputs were given zero drive resistance in place of the driving cell "
            "of the SDC, so that the chip's own drivers are not counted twice. The clock tree as built is part "
            "of every arc.",
        ]),
        ("Constraints", [
            "There is one SDC file per mode and corner. The project's constraints count the port delays of the "
            "core-side buses, the AXI4-Lite ports and the receive events from the mean clock arrival at the "
            "block's registers. In these files that arrival at the file's corner is added to each such input "
            "delay and taken from each such output delay, so every delay counts from its clock at the port and "
            "the files need no helper command. make handoff reads each file back on the routed database with "
            "these parasitics and checks that the design and every port have the same setup and hold slack as "
            "under the project's constraints.",
            "In the shift files the hold exception to the functional D inputs of the scan flops is the query of "
            "the project's constraints, the D pins of every sg13g2_sdfrbpq* cell, so that the integration tool "
            "selects the same pins in the flat netlist. It is written so only where the query gives exactly the "
            "registers and pins that the timer held.",
        ]),
        ("Pin order", [
            f"{TOP}.pins.csv lists every pin shape from west to east with the offset of its centre from the west "
            "edge. Signal pins are on the north edge. VDD and VSS are TopMetal1 straps over the core, reached "
            "from above, so their side is given as area.",
        ]),
        ("Reports", [
            "The reports are the sign-off run's, on its own parasitics at each corner. The setup reports include "
            "the recovery paths and the hold reports the removal paths. Shift mode times no removal, because its "
            "constraints take the hold checks from the resets away.",
            "worst_paths.csv names the worst path of each mode and corner on the setup side and on the hold side, "
            "with its check, its launch and capture clocks and its slack as the reports give it (0.1 ps). Each is "
            "the run's own worst slack on that side. The gating rows give the worst setup and hold of the clock "
            "gates' enables at their GATE pins, with the clocks as '-' where the path is not among the reported ones.",
            "In port_budgets.csv, counted_from names the register whose clock arrival (reference_arrival_ns) the "
            "delays count from, or the clock port. Output slacks are exact. Input slacks come from the paths that "
            "are the worst at their endpoint, so an input whose paths are nowhere the worst has no figure. Clock "
            "insertion and skew are taken over the sign-off run's clock sinks, from the mean of the early and "
            "late arrival at each.",
        ]),
    ]
    title = f"{TOP} hand-off views"
    lines = [title, "=" * len(title)]
    for heading, paragraphs in sections:
        if heading:
            lines += ["", heading, "-" * len(heading)]
        for paragraph in paragraphs:
            lines += ["", paragraph if paragraph.startswith("file ") else textwrap.fill(paragraph, 80, break_on_hyphens=False)]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.handoff, "README.txt"), "w") as handle:
        handle.write(text)
    print("\n".join(table))


if __name__ == "__main__":
    main()
