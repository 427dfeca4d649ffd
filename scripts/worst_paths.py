import argparse
import glob
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
# as in the sign-off's own slack figures, the setup side holds recovery and the hold side removal
SIDES = {"setup": "max", "hold": "min"}
# the clock gates' enable checks: the gate cell's own setup and hold at its GATE pin, reported in the
# same files as their side
GATING = {"gating setup": ("max", "setup"), "gating hold": ("min", "hold")}
HEADER = ["mode", "corner", "check", "slack_ns", "startpoint", "launch_clock", "endpoint", "capture_clock"]


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"{path} is missing or empty")
    return path


def corner_folder(signoff, mode, corner):
    found = glob.glob(os.path.join(signoff, "timing", mode, f"{corner}_*"))
    if len(found) != 1:
        raise Missing(f"{len(found)} folders of the {corner} corner in {signoff}/timing/{mode}, one expected")
    return found[0]


def read_paths(path):
    # paths of a report_checks report; a long point name puts its description on the next line
    paths, current, field = [], None, None
    with open(need(path)) as handle:
        for line in handle:
            text = line.strip()
            if match := re.match(r"^(Startpoint|Endpoint): (\S+)(?: (\(.*\)))?$", line.rstrip()):
                if match[1] == "Startpoint":
                    current = {"start": match[2], "start_note": match[3] or ""}
                    paths.append(current)
                elif current is not None:
                    current["end"], current["end_note"] = match[2], match[3] or ""
                field = match[1]
                continue
            if current is not None and field and text.startswith("("):
                current["start_note" if field == "Startpoint" else "end_note"] = text
            elif match := re.match(r"^Path Type: (max|min)$", text):
                current["side"] = match[1]
            elif match := re.match(r"^(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$", text):
                current["slack"] = float(match[1])
            field = None
    for entry in paths:
        if not {"end", "side", "slack"} <= entry.keys():
            raise Missing(f"{path}: the path from {entry['start']} is not complete")
    return paths


def clock_of(note):
    match = re.search(r"clocked by (\S+)\)$|clock (\S+)\)$", note)
    return (match[1] or match[2]) if match else "none"


def read_ends(path):
    # every endpoint's worst slack, as the run judged it
    ends = []
    with open(need(path)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                ends.append({"side": fields[1], "role": fields[2], "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
    if not ends:
        raise Missing(f"{path} has no slack rows")
    return ends


def named(point, pin):
    # the report names a register by its instance, the run's list by its pin
    return point in (pin, pin.rpartition("/")[0])


def worst_paths(signoff, corners=CORNERS):
    rows = []
    for mode in MODES:
        for corner in corners:
            folder = corner_folder(signoff, mode, corner)
            ends = read_ends(os.path.join(folder, "sta.tsv"))
            checks = [(check, side, False, check) for check, side in SIDES.items()]
            checks += [(check, side, True, report) for check, (side, report) in GATING.items()]
            for check, side, gating, report in checks:
                judged = [end for end in ends if end["side"] == side and (not gating or end["end"].endswith("/GATE"))]
                if not judged:
                    raise Missing(f"{folder}/sta.tsv has no {check} slack")
                worst = min(judged, key=lambda end: end["slack"])

                # the report keeps the worst five paths of each group, to 0.1 ps
                found = [entry for entry in read_paths(os.path.join(folder, f"{report}.rpt"))
                         if entry["side"] == side and abs(entry["slack"] - worst["slack"]) <= 0.0001
                         and named(entry["end"], worst["end"]) and named(entry["start"], worst["start"])]
                if found:
                    path = found[0]
                    rows.append([mode, corner, check if gating else worst["role"], f"{worst['slack']:.4f}", path["start"],
                                 clock_of(path["start_note"]), path["end"], clock_of(path["end_note"])])
                elif gating:
                    # a gate's check is seldom among the five paths of its group: the run's list names its ends
                    rows.append([mode, corner, check, f"{worst['slack']:.4f}", worst["start"], "-", worst["end"], "-"])
                else:
                    raise Missing(f"{folder}/{report}.rpt lacks the worst {check} path, {worst['slack']:.4f} ns to {worst['end']}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    arguments = parser.parse_args()
    try:
        rows = worst_paths(arguments.signoff)
    except Missing as error:
        sys.exit(f"worst paths: {error}")
    widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(len(HEADER))]
    for row in [HEADER] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
