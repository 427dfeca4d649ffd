import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
import worst_paths  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
CHECKS = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}


def fail(message):
    sys.exit(f"handoff reports: {message}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def corner_folder(signoff, mode, corner):
    found = glob.glob(os.path.join(signoff, "timing", mode, f"{corner}_*"))
    if len(found) != 1:
        fail(f"{len(found)} folders of the {corner} corner in {signoff}/timing/{mode}, one expected")
    return found[0]


def read_table(path):
    # the sign-off run's timing table: slack rows per endpoint, clock sinks with their latency, reference registers
    slacks, sinks, references = [], defaultdict(list), {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                slacks.append({"side": fields[1], "check": fields[2], "slack": float(fields[4]),
                               "endpoint": fields[5], "startpoint": fields[6]})
            elif fields[0] == "sink":
                sinks[fields[1]].append(float(fields[3]))
            elif fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]))
    if not slacks or not sinks:
        fail(f"{path} has no slack or no clock sink rows")
    return slacks, sinks, references


def port_delays(path):
    # {port: {"direction", "clock", "max", "min", "reference"}} from the constraints as the run applied them
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\]((?: -\w+)*)"
                         r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")
    delays = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}: port delay not understood: {line.strip()}")
            direction, value, clock, flags, reference, port = match.groups()
            entry = delays.setdefault(port, {"direction": direction, "clock": clock, "reference": reference or ""})
            if (entry["direction"], entry["clock"], entry["reference"]) != (direction, clock, reference or ""):
                fail(f"{path}: {port} has delays against more than one clock or reference")
            sides = [side for side in ("max", "min") if f"-{side}" in flags.split()] or ["max", "min"]
            for side in sides:
                entry[side] = float(value)
    return delays


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def timing(signoff, judged, out):
    summary, budgets, trees = [], [], []
    for mode in MODES:
        for corner in CORNERS:
            folder = corner_folder(signoff, mode, corner)
            for report, side in (("setup", "max"), ("hold", "min")):
                source = need(os.path.join(folder, f"{report}.rpt"))
                with open(source) as handle:
                    if f"Path Type: {side}" not in handle.read():
                        fail(f"{source} has no path of type {side}")
                shutil.copyfile(source, os.path.join(out, "timing", f"{mode}.{corner}.{report}.rpt"))

            slacks, sinks, references = read_table(need(os.path.join(folder, "sta.tsv")))
            # every check that the run judged in this mode and corner; shift mode times no removal, since
            # its constraints take the hold checks from the resets away
            for check, side in CHECKS.items():
                rows = [row for row in slacks if row["check"] == check and row["side"] == side]
                if not rows:
                    if f"{check}/{mode}/{os.path.basename(folder)}" in judged:
                        fail(f"{folder}/sta.tsv has no {check} slack")
                    continue
                worst = min(rows, key=lambda row: row["slack"])
                summary.append([mode, corner, check, f"{worst['slack']:.3f}", sum(row["slack"] < 0 for row in rows),
                                len(rows), worst["startpoint"], worst["endpoint"]])

            for clock, latencies in sorted(sinks.items()):
                trees.append([mode, corner, clock, len(latencies), f"{max(latencies):.3f}", f"{min(latencies):.3f}",
                              f"{max(latencies) - min(latencies):.3f}"])

            delays = port_delays(need(os.path.join(folder, "effective.sdc")))
            worst = defaultdict(dict)
            for row in slacks:
                for port in (row["startpoint"], row["endpoint"]):
                    if port in delays:
                        kind = "setup" if row["side"] == "max" else "hold"
                        worst[port][kind] = min(worst[port].get(kind, row["slack"]), row["slack"])
            groups = {}
            for port, entry in delays.items():
                reference, arrival = "", ""
                if entry["reference"]:
                    if entry["clock"] not in references:
                        fail(f"{folder}/sta.tsv names no reference register of {entry['clock']}")
                    reference, arrival = references[entry["clock"]][0], f"{references[entry['clock']][1]:.3f}"
                key = (bus(port), entry["direction"], entry["clock"], entry.get("max"), entry.get("min"), reference)
                group = groups.setdefault(key, {"bits": 0, "arrival": arrival, "setup": None, "hold": None})
                group["bits"] += 1
                for kind in ("setup", "hold"):
                    if kind in worst[port]:
                        group[kind] = worst[port][kind] if group[kind] is None else min(group[kind], worst[port][kind])
            for (name, direction, clock, maximum, minimum, reference), group in sorted(groups.items(), key=lambda item: item[0][0]):
                budgets.append([mode, corner, name, group["bits"], direction, clock, maximum, minimum,
                                reference or "clock port", group["arrival"],
                                "" if group["setup"] is None else f"{group['setup']:.3f}",
                                "" if group["hold"] is None else f"{group['hold']:.3f}"])

    write(os.path.join(out, "timing_summary.csv"),
          ["mode", "corner", "check", "worst_slack_ns", "failing_endpoints", "endpoints", "startpoint", "endpoint"], summary)
    try:
        paths = worst_paths.worst_paths(signoff, CORNERS)
    except worst_paths.Missing as error:
        fail(str(error))
    write(os.path.join(out, "worst_paths.csv"), worst_paths.HEADER, paths)
    write(os.path.join(out, "port_budgets.csv"),
          ["mode", "corner", "port", "bits", "direction", "clock", "delay_max_ns", "delay_min_ns", "counted_from",
           "reference_arrival_ns", "worst_setup_slack_ns", "worst_hold_slack_ns"], budgets)
    write(os.path.join(out, "clock_trees.csv"),
          ["mode", "corner", "clock", "sinks", "insertion_max_ns", "insertion_min_ns", "skew_ns"], trees)


def ir(signoff, sources, out):
    with open(sources, "rb") as handle:
        points = tomllib.load(handle)["power"]["sources"]
    rows, feeds = [], []
    for rail in ("VDD", "VSS"):
        if rail not in points or not points[rail]:
            fail(f"{sources} gives no feed point for {rail}")
        with open(need(os.path.join(signoff, "ir", f"{rail}.log"))) as handle:
            log = handle.read()
        figures = {}
        for key in ("Supply voltage", "Worstcase IR drop", "Percentage drop"):
            match = re.search(rf"^{key}\s*:\s*(\S+)", log, re.M)
            if not match:
                fail(f"{signoff}/ir/{rail}.log has no '{key}'")
            figures[key] = float(match.group(1))

        # the run's feed points, against the project's list
        with open(need(os.path.join(signoff, "ir", f"{rail}.tcl"))) as handle:
            script = [line for line in handle if line.startswith("set ::so::sources ")]
        if len(script) != 1:
            fail(f"{signoff}/ir/{rail}.tcl does not list its feed points")
        used = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', script[0])
        if len(used) != len(points[rail]):
            fail(f"the run fed {rail} at {len(used)} points, {sources} lists {len(points[rail])}")

        # the node of the worst drop
        worst = None
        with open(need(os.path.join(signoff, "ir", f"{rail}.voltage.csv"))) as handle:
            for row in csv.DictReader(handle):
                drop = abs(float(row["Voltage"]) - (figures["Supply voltage"] if rail == "VDD" else 0.0))
                if worst is None or drop > worst[0]:
                    worst = (drop, row)
        if worst is None:
            fail(f"{signoff}/ir/{rail}.voltage.csv has no node")
        drop, row = worst
        rows.append([rail, f"{figures['Worstcase IR drop'] * 1000:.2f}", f"{figures['Percentage drop']:.2f}",
                     row["Instance"], row["Layer"], row["X location"], row["Y location"], len(used), used[0][0]])
        feeds += [[rail, layer, x, y] for layer, x, y in points[rail]]
    write(os.path.join(out, "ir_drop.csv"),
          ["rail", "worst_drop_mv", "worst_drop_pct", "instance", "layer", "x_um", "y_um", "feed_points", "feed_layer"], rows)
    write(os.path.join(out, "ir_feed_points.csv"), ["rail", "layer", "x_um", "y_um"], feeds)


def write(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # the reports must be of the routed database that the views are written from
    with open(need(os.path.join(arguments.signoff, "report.json"))) as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    judged = {item["name"] for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    if not judged:
        fail(f"{arguments.signoff}/report.json has no slack items")
    # the database that the run timed is its configuration's files.odb; a run of the ECO's
    # configuration also names the frozen 1.0 database among its inputs, which it did not time
    config_path = os.path.join("signoff", f"{report.get('name', '')}.toml")
    with open(need(config_path), "rb") as handle:
        timed = tomllib.load(handle).get("files", {}).get("odb")
    if timed:
        timed = timed.replace("$stage", "final")  # a configuration of several stages is signed off at final
    if not timed or timed not in inputs:
        fail(f"{arguments.signoff}/report.json names no {timed or 'files.odb of ' + config_path} among its inputs")
    if os.path.normpath(timed) != os.path.normpath(arguments.database):
        fail(f"the sign-off run in {arguments.signoff} timed {timed}, not {arguments.database}")
    checked = [inputs[timed]]
    if checked[0] != sha256(arguments.database):
        fail(f"the sign-off run in {arguments.signoff} checked another database than {arguments.database}")

    os.makedirs(os.path.join(arguments.out, "timing"), exist_ok=True)
    timing(arguments.signoff, judged, arguments.out)
    ir(arguments.signoff, arguments.sources, arguments.out)
    print(f"handoff reports: from {arguments.signoff}, of the database {checked[0][:12]}")


if __name__ == "__main__":
    main()
