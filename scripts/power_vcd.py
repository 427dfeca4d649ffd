#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("vcd", type=Path, help="dump of the RTL simulation")
parser.add_argument("drivers", type=Path, help="net, driver instance, driver pin and a register name to fall back on, tab separated")
parser.add_argument("output", type=Path)
parser.add_argument("--scope", required=True, help="scope of the design in the dump, as a/b/c")
arguments = parser.parse_args()

scope = arguments.scope.split("/")
range_pattern = re.compile(r"^\[(-?\d+):(-?\d+)\]$")
element_pattern = re.compile(r"^(.+?)((?:\[\d+\])+)$")

# variables under the design's scope: flat name of each bit, as its position from the right
bits = {}
arrays = {}
header = []
path = []
with arguments.vcd.open() as dump:
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            header.append(line if "$end" in line else line + next(dump))
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if path[: len(scope)] != scope or words[1] not in ("wire", "reg", "logic"):
                continue
            width = int(words[2])
            code = words[3]
            name = ".".join(path[len(scope):] + [words[4]])
            match = range_pattern.match(words[5]) if len(words) > 6 else None
            if match:
                left, right = int(match.group(1)), int(match.group(2))
                step = -1 if left > right else 1
                for position in range(width):
                    bits.setdefault(f"{name}[{left + position * step}]", (code, width, width - 1 - position))
                if width == 1:
                    bits.setdefault(name, (code, 1, 0))
            else:
                for position in range(width):
                    bits.setdefault(name if width == 1 else f"{name}[{position}]", (code, width, position))
            element = element_pattern.match(name)
            if element:
                indices = tuple(int(index) for index in re.findall(r"\d+", element.group(2)))
                arrays.setdefault(element.group(1), []).append((indices, code, width))
        elif words[0] == "$enddefinitions":
            break

# Synthesis flattens an unpacked array into one vector with its first element in the top bits
# (count_value[0][0] of a [0:3][0:13] array is bits 1791 to 1760), and names registers after it.
# The dump does not give the declared direction, so every array is taken as ascending ([N] or
# [0:N-1]), which is how the RTL declares them.
for base, elements in arrays.items():
    widths = {width for indices, code, width in elements}
    ranks = {len(indices) for indices, code, width in elements}
    if len(widths) != 1 or len(ranks) != 1:
        continue
    width = widths.pop()
    dimensions = [sorted({indices[rank] for indices, code, width in elements}) for rank in range(ranks.pop())]
    total = 1
    for dimension in dimensions:
        total *= len(dimension)
    if total != len(elements):
        continue
    for indices, code, width in elements:
        linear = 0
        for dimension, index in zip(dimensions, indices):
            linear = linear * len(dimension) + dimension.index(index)
        for position in range(width):
            bits.setdefault(f"{base}[{(total - 1 - linear) * width + position}]", (code, width, position))

if not bits:
    sys.exit(f"{arguments.vcd}: no variable under the scope {arguments.scope}")


def short_code(number):
    text = ""
    while True:
        text += chr(33 + number % 94)
        number //= 94
        if number == 0:
            return text


# The timer's read_vcd finds a pin by its path of scopes, but the netlist is flat: a register bit
# is a net named g_port[0].u_reader.ready_data[3], driven by the Q pin of an instance named after
# it. Each dumped bit that names a net is therefore declared again on the net's driver pin.
watched = {}
declarations = []
codes = {}
matched_nets = 0
declared = set()
for line in arguments.drivers.read_text().splitlines():
    net, instance, pin, *fallback = line.split("\t")
    if (instance, pin) in declared:
        continue
    # A net that lost its name to a repair or tree buffer is found by its driver: a kit cell placed
    # in the RTL (clock gate, root mux, SRAM) by its port, and a register by its own name. A register
    # with a set is mapped with an inverted output, which keeps its toggles.
    register = instance.split("$")[0]
    if net in bits:
        name = net
    elif f"{instance}.{pin}" in bits:
        name = f"{instance}.{pin}"
    elif pin == "Q" and register in bits:
        name = register
    elif fallback and fallback[0] in bits:
        name = fallback[0]
    else:
        continue
    declared.add((instance, pin))
    matched_nets += 1
    code, width, position = bits[name]
    key = (code, position)
    if key not in codes:
        codes[key] = short_code(len(codes))
        watched.setdefault(code, []).append((position, codes[key]))
    if instance:
        declarations.append(f"$scope module {instance} $end\n$var wire 1 {codes[key]} {pin} $end\n$upscope $end\n")
    else:
        declarations.append(f"$var wire 1 {codes[key]} {pin} $end\n")

# value changes of the watched bits, with the first and last time kept so the span stays the dump's
last = {}
pending_time = None
first_time = None
written = 0
with arguments.vcd.open() as dump, arguments.output.open("w") as out:
    out.writelines(header)
    for name in scope:
        out.write(f"$scope module {name} $end\n")
    out.writelines(declarations)
    out.write("$upscope $end\n" * len(scope))
    out.write("$enddefinitions $end\n")
    for line in dump:
        if line.startswith("$enddefinitions"):
            break
    for line in dump:
        head = line[0]
        if head == "#":
            if first_time is None:
                first_time = line
                out.write(line)
            else:
                pending_time = line
            continue
        if head in "01xzXZ":
            value = head
            code = line[1:].strip()
        elif head in "bB":
            value, code = line[1:].split()
        else:
            continue
        targets = watched.get(code)
        if targets is None:
            continue
        for position, new_code in targets:
            if position < len(value):
                bit = value[len(value) - 1 - position]
            else:
                bit = value[0] if value[0] in "xXzZ" else "0"
            if last.get(new_code) != bit:
                last[new_code] = bit
                if pending_time is not None:
                    out.write(pending_time)
                    pending_time = None
                out.write(bit + new_code + "\n")
                written += 1
    if pending_time is not None:
        out.write(pending_time)

print(f"power vcd: {len(bits)} dumped bits, {matched_nets} netlist nets matched, {len(codes)} bits written, {written} changes")
