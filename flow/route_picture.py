import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", sram_master + ".lef")

# cell sizes from the kit's LEF
sizes = {}
for lef in [os.path.join(platform, "lef", "sg13g2_stdcell.lef"), sram_lef]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["END"] and words[1:2] == [macro]:
            macro = None
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
if sram_master not in sizes:
    sys.exit(f"route_picture: no size for {sram_master} in {sram_lef}")

# units by instance name
lane_colors = ["#9ecae1", "#a1d99b", "#fdbe85", "#cbc9e2"]
reader_colors = ["#2171b5", "#238b45", "#d94801", "#6a51a3"]
arbiter_color = "#17becf"
axi_color = "#e7298a"
other_color = "#b4b4b4"
units = []
for port in range(4):
    units.append((f"lane {port}", lane_colors[port], rf"g_port\[{port}\]\.u_(rx|sram_[ep])|g_port{port}_u_rx"))
for port in range(4):
    units.append((f"reader {port}", reader_colors[port], rf"g_port\[{port}\]\.u_reader"))
units += [
    ("output arbiter", arbiter_color, r"u_arbiter\."),
    ("registers, counters", "#e6ab02", r"u_regs\.|u_core_reset\."),
    ("AXI slave", axi_color, r"u_axi"),
]
patterns = [re.compile(pattern) for name, color, pattern in units]
skipped = re.compile(r"sg13g2_(fill|decap|antennanp)")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
unit_regions = [db.Region() for unit in units]
other_region = db.Region()
srams = []
pins = []

# placements and signal pins from the DEF
placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
pin_start = re.compile(r"^\s*- (\S+) \+ NET .*\+ USE (\w+)")
pin_place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
die = None
section = None
pin = None
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != 1000:
        sys.exit(f"route_picture: {def_file} is not in units of 1/1000 um")
    elif line.startswith("DIEAREA"):
        die = db.Box(*[int(value) for value in re.findall(r"-?\d+", line)[:4]])
    elif line.startswith("COMPONENTS") or line.startswith("PINS"):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and line.lstrip().startswith("- "):
        match = placed.match(line)
        if not match:
            sys.exit(f"route_picture: component not placed: {line.strip()}")
        name, master, x, y, orientation = match.groups()
        if skipped.match(master):
            continue
        if master not in sizes:
            sys.exit(f"route_picture: no LEF size for {master}")
        width, height = (round(size * 1000) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        name = name.replace("\\", "")
        if master == sram_master:
            srams.append((name, box))
            continue
        index = next((index for index, pattern in enumerate(patterns) if pattern.match(name)), None)
        (other_region if index is None else unit_regions[index]).insert(box)
    elif section == "PINS":
        match = pin_start.match(line)
        if match:
            pin = match.group(1) if match.group(2) == "SIGNAL" else None
        match = pin_place.search(line)
        if match and pin:
            pins.append((pin, int(match.group(1))))
            pin = None
if die is None or len(srams) != 8:
    sys.exit(f"route_picture: no die area or {len(srams)} SRAMs in {def_file}, expected 8")

layers = []

def add_layer(color, fill=True, frame=None, width=0):
    layer = layout.layer(len(layers), 0)
    layers.append((layer, color if fill else None, frame or color, width))
    return layer

def label(text, x, y, height, anchor="left"):
    region = db.TextGenerator.default_generator().text(text, layout.dbu, height * layout.dbu / 0.7)
    shift = {"left": 0, "centre": -region.bbox().width() // 2}[anchor]
    top.shapes(text_layer).insert(region.moved(int(x) + shift, int(y)))
    return region.bbox().width()

# A closing fills the gaps left by the filler cells, so that each unit reads as one area. Clock tree,
# repair and port buffers belong to no unit, keep their own outlines and lie underneath.
closing = 6000
top.shapes(add_layer(other_color)).insert(other_region)
print(f"route_picture: other cells {other_region.count()}")
for (name, color, pattern), region in zip(units, unit_regions):
    print(f"route_picture: {name} {region.count()} cells")
    top.shapes(add_layer(color)).insert(region.sized(closing).sized(-closing))

# srams labelled by class and port
sram_layer = add_layer("#f4f4f4", frame="#202020", width=2)
text_layer = add_layer("#202020")
for name, box in srams:
    match = re.match(r"g_port\[(\d)\]\.u_sram_([ep])\.u_macro$", name)
    if not match:
        sys.exit(f"route_picture: SRAM {name} has no port and class in its name")
    top.shapes(sram_layer).insert(box)
    label(match.group(2).upper() + match.group(1), box.center().x, box.center().y - 30000, 60000, "centre")

# each lane named in the space above its sram row
row_tops = sorted({box.top for name, box in srams}, reverse=True)
lane_bottoms = [die.top] + sorted({box.bottom for name, box in srams}, reverse=True)
for port, (low, high) in enumerate(zip(row_tops, lane_bottoms)):
    label(f"lane {port}, rx_clk{port}", die.left + 60000, (low + high) // 2 - 17000, 34000)

die_layer = add_layer("#202020", fill=False, width=2)
top.shapes(die_layer).insert(die)

# signal pins along the north edge, one bar for each group
pin_groups = [
    ("port 0", reader_colors[0], r"rx_\w+0(\[|$)", 0),
    ("port 1", reader_colors[1], r"rx_\w+1(\[|$)", 0),
    ("port 2", reader_colors[2], r"rx_\w+2(\[|$)", 0),
    ("port 3", reader_colors[3], r"rx_\w+3(\[|$)", 0),
    ("core, scan", "#606060", r"core_|test_mode|scan_", 1),
    ("beat", arbiter_color, r"out_", 0),
    ("descriptor", arbiter_color, r"desc_", 0),
    ("AXI", axi_color, r"axi_|s_axi_", 0),
]
spans = {}
for name, x in pins:
    group = next((group for group in pin_groups if re.match(group[2], name)), None)
    if group is None:
        sys.exit(f"route_picture: pin {name} in no group")
    low, high = spans.get(group[0], (x, x))
    spans[group[0]] = (min(low, x), max(high, x))
for name, color, pattern, row in pin_groups:
    low, high = spans[name]
    top.shapes(add_layer(color)).insert(db.Box(low, die.top + 8000, high, die.top + 30000))
    label(name, (low + high) // 2, die.top + 42000 + row * 50000, 34000, "centre")

# legend below the die
swatch = 30000
legend = [[0, 1, 2, 3, 8, 9, 10], [4, 5, 6, 7, None, "sram"]]
for row, entries in enumerate(legend):
    x = die.left
    y = die.bottom - 80000 - row * 60000
    for entry in entries:
        if entry == "sram":
            layer, name = sram_layer, "SRAM (E express, P preemptable)"
        elif entry is None:
            layer, name = add_layer(other_color), "clock tree, buffers"
        else:
            layer, name = add_layer(units[entry][1]), units[entry][0]
        top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        x += swatch + 12000 + label(name, x + swatch + 12000, y, swatch) + 50000

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, fill, frame, width in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    if fill:
        node.fill_color = int(fill.lstrip("#"), 16)
        node.dither_pattern = 0
    else:
        node.dither_pattern = 1
    node.frame_color = int(frame.lstrip("#"), 16)
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

target = db.Box(die.left - 50000, die.bottom - 170000, die.right + 50000, die.top + 130000).to_dtype(layout.dbu)
width = 1200
height = round(width * target.height() / target.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, target, False)
print(f"route_picture: {png_file} {width} x {height}")
