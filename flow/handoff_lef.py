import argparse
import csv
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"handoff lef: {message}")


def pin_antenna(paths):
    # {(macro, pin): {"gate": area, "diff": area}}; a pin that lists an area for several layers counts the largest once
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas[(macro, pin)] = {"gate": 0.0, "diff": 0.0}
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    areas[(macro, pin)][kind] = max(areas[(macro, pin)][kind], float(words[1]))
    return areas


def port_areas(path, antenna):
    totals = defaultdict(lambda: {"gate": 0.0, "diff": 0.0})
    with open(path) as handle:
        for line in handle:
            port, _direction, instance, master, pin = line.rstrip("\n").split("\t")
            if (master, pin) not in antenna:
                fail(f"{master}/{pin} on port {port} ({instance}) has no pin in the cell LEF")
            if not any(antenna[(master, pin)].values()):
                fail(f"{master}/{pin} on port {port} ({instance}) has no antenna data in the cell LEF")
            for kind in ("gate", "diff"):
                totals[port][kind] += antenna[(master, pin)][kind]
    return totals


def area(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--port-cells", required=True)
    parser.add_argument("--cell-lefs", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--signal-layer", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.cell_lefs) as handle:
        cell_lefs = handle.read().split()
    totals = port_areas(arguments.port_cells, pin_antenna(cell_lefs))
    with open(arguments.abstract) as handle:
        lines = handle.read().splitlines()

    height = None
    pins = {}
    obstruction_layers = []
    output = []
    name = direction = use = None
    in_obstruction = False
    layer = None
    for line in lines:
        words = line.split()
        output.append(line)
        if not words:
            continue
        if words[0] == "SIZE":
            height = float(words[3])
        elif words[0] == "PIN":
            name, direction, use = words[1], None, None
            pins[name] = {"rects": [], "use": None, "direction": None}
        elif name and words[0] == "DIRECTION":
            direction = words[1]
            pins[name]["direction"] = direction
        elif name and words[0] == "USE":
            use = words[1]
            pins[name]["use"] = use
            if use == "SIGNAL":
                # antenna data of the cells on the port's net, given on the pin's layer as the kit gives a cell's on its own
                gate = totals.get(name, {}).get("gate", 0.0)
                diff = totals.get(name, {}).get("diff", 0.0)
                if diff:
                    output.append(f"    ANTENNADIFFAREA {area(diff)} LAYER {arguments.signal_layer} ;")
                if gate:
                    output.append("    ANTENNAMODEL OXIDE1 ;")
                    output.append(f"      ANTENNAGATEAREA {area(gate)} LAYER {arguments.signal_layer} ;")
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words[0] == "LAYER":
            obstruction_layers.append(words[1])
        elif in_obstruction and words[0] == "END":
            in_obstruction = False

    # every signal pin on the north edge on its layer, the supply pins on the top supply layer
    if height is None:
        fail(f"{arguments.abstract} has no SIZE")
    problems = []
    signal = [pin for pin, data in pins.items() if data["use"] == "SIGNAL"]
    supply = [pin for pin, data in pins.items() if data["use"] in ("POWER", "GROUND")]
    for pin in signal:
        for layer, x1, y1, x2, y2 in pins[pin]["rects"]:
            if layer != arguments.signal_layer or abs(y2 - height) > 1e-6:
                problems.append(f"signal pin {pin} has a shape on {layer} at y {y1} to {y2}, not on the north edge on {arguments.signal_layer}")
    for pin in ("VDD", "VSS"):
        if pin not in supply:
            problems.append(f"supply pin {pin} is missing")
    for pin in supply:
        layers = {rect[0] for rect in pins[pin]["rects"]}
        if layers != {arguments.supply_layer}:
            problems.append(f"supply pin {pin} is on {' '.join(sorted(layers)) or 'no layer'}, not on {arguments.supply_layer} alone")
    if not obstruction_layers:
        problems.append("the abstract has no obstruction")

    # antenna data where the port's net has any
    for pin in signal:
        if pins[pin]["direction"] == "OUTPUT" and not totals.get(pin, {}).get("diff"):
            problems.append(f"output {pin} has no driver")
    for port in totals:
        if port not in signal:
            problems.append(f"port {port} of the database is not a signal pin of the abstract")

    # the pin order view lists the same shapes
    with open(arguments.pins) as handle:
        listed = sorted((row["pin"], row["layer"], row["offset_um"]) for row in csv.DictReader(handle))
    drawn = sorted((pin, rect[0], f"{(rect[1] + rect[3]) / 2:.3f}") for pin, data in pins.items() for rect in data["rects"])
    if listed != drawn:
        problems.append(f"{arguments.pins} lists {len(listed)} pin shapes, the abstract has {len(drawn)}, and they differ")

    if problems:
        fail("\n".join(problems))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    unloaded = sorted(pin for pin in signal if pins[pin]["direction"] == "INPUT" and not totals.get(pin, {}).get("gate"))
    print(f"handoff lef: {len(signal)} signal pins on the north edge on {arguments.signal_layer}, "
          f"{', '.join(supply)} on {arguments.supply_layer}, obstructions on {' '.join(obstruction_layers)}")
    print(f"handoff lef: antenna data on {sum(1 for pin in signal if pin in totals)} pins; "
          f"{len(unloaded)} inputs reach no gate: {' '.join(unloaded)}")


if __name__ == "__main__":
    main()
