# Small PNG of a placed or routed DEF: standard cells coloured by unit, SRAMs and ports
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Unit classes, by instance prefix
# The lanes sit inside u_lineseq, so their prefix is tested first.
classes = [
    ("servo", "#3b6fb6", ("u_servo.",)),
    ("logger", "#f28e2b", ("u_logger.",)),
    ("residual", "#d62728", ("u_residual.",)),
    ("grid", "#17a2a2", ("u_grid.",)),
    ("warp line", "#e8c31c", ("u_ram_warp.",)),
    ("remap lanes", "#3d9a3d", ("u_lineseq.g_lane[",)),
    ("register port and file", "#9467bd", ("u_regport.", "u_regfile.")),
    ("control", "#8c564b", ("u_lineseq.", "u_timebase.", "u_control_wake.", "u_gate_",
                            "u_reset_sync.", "u_reg_reset_sync.", "u_reg_compute_reset_sync.")),
]
neutral = len(classes)
neutral_name = "clock tree, repair, fill, taps"
neutral_color = "#dcdcdc"


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(classes):
        if name.startswith(prefixes):
            return index
    if name.startswith("u_"):
        sys.exit(f"layout_picture: no unit class for instance {name}")
    return None


# Synthesized logic (_123_) and registers named after a top-level net (coef$_DFF_P_) carry no
# unit prefix after flattening, so they take the unit of the cells they connect to.
def takes_unit_from_nets(name):
    return re.fullmatch(r"_\d+_", name) is not None or "$" in name


# Cell sizes from the kit's LEF
sizes = {}
lef_dir = os.path.join(platform, "lef")
for lef_name in sorted(os.listdir(lef_dir)):
    if not lef_name.endswith(".lef"):
        continue
    macro = None
    with open(os.path.join(lef_dir, lef_name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# DEF: outline, components, ports and net connections
die = None
scale = 1000
components = {}
pins = []
net_members = []
section = None
pin = None
net = None
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue

        if section == "COMPONENTS" and words[0] == "-":
            name = words[1].replace("\\", "")
            if "(" not in words:
                continue
            at = words.index("(")
            x, y, orient = int(words[at + 1]), int(words[at + 2]), words[at + 4]
            components[name] = (words[2], x, y, orient)

        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "at": None}
                pins.append(pin)
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word in ("PLACED", "FIXED") and pin["at"] is None:
                    pin["at"] = (int(words[index + 2]), int(words[index + 3]))

        elif section == "NETS":
            if words[0] == "-":
                net = []
                net_members.append(net)
                words = words[2:]
            elif words[0] in ("+", "NEW") or net is None:
                net = None
                continue
            for index, word in enumerate(words):
                if word == "(" and words[index + 1] != "PIN":
                    net.append(words[index + 1].replace("\\", ""))
                elif word in ("+", ";"):
                    net = None
                    break

if die is None or not components or not net_members:
    sys.exit(f"layout_picture: {def_path} has no DIEAREA, COMPONENTS or NETS")
missing = sorted({master for master, *_ in components.values() if master not in sizes})
if missing:
    sys.exit(f"layout_picture: no LEF size for {', '.join(missing)}")

# Unit of every cell
unit = {}
open_cells = set()
named = set()
for name in components:
    found = unit_of(name)
    if found is not None:
        unit[name] = found
        named.add(name)
    elif takes_unit_from_nets(name):
        open_cells.add(name)
    else:
        unit[name] = neutral

# Repair buffers split a unit's nets, so nets joined through a neutral two-pin cell count as one.
parent = list(range(len(net_members)))


def root(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


nets_of = defaultdict(list)
for index, members in enumerate(net_members):
    for name in members:
        nets_of[name].append(index)
for name, indices in nets_of.items():
    if unit.get(name) == neutral and len(indices) == 2:
        parent[root(indices[0])] = root(indices[1])

groups = defaultdict(set)
for index, members in enumerate(net_members):
    groups[root(index)].update(name for name in members if unit.get(name) != neutral)

# Clock, reset and scan enable nets reach every unit and say nothing about where a cell belongs.
fanout_limit = 48
neighbours = defaultdict(set)
for members in groups.values():
    if len(members) > fanout_limit:
        continue
    for name in members:
        if name in open_cells:
            neighbours[name].update(members - {name})

# Each pass gives every open cell next to a coloured cell the unit most of its neighbours have.
while True:
    decided = {}
    for name in open_cells:
        votes = Counter(unit[other] for other in neighbours[name] if other in unit)
        if votes:
            decided[name] = min(votes, key=lambda index: (-votes[index], index))
    if not decided:
        break
    unit.update(decided)
    open_cells.difference_update(decided)
unconnected = len(open_cells)
for name in open_cells:
    unit[name] = neutral

# Cell boxes by class, macros apart
um = 1000
def_to_dbu = um / scale
boxes = [[] for _ in range(neutral + 1)]
macros = []
counts = Counter()
named_counts = Counter()
for name, (master, x, y, orient) in components.items():
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(round(x * def_to_dbu), round(y * def_to_dbu),
                 round(x * def_to_dbu + width * um), round(y * def_to_dbu + height * um))
    if master.startswith(("fakeram", "fakeregfile")):
        macros.append((name, box))
        continue
    boxes[unit[name]].append(box)
    counts[unit[name]] += 1
    named_counts[unit[name]] += name in named
shapes = []
for class_boxes in boxes:
    region = db.Region()
    for box in class_boxes:
        region.insert(box)
    shapes.append(region.merged())

print(f"{'class':32s} {'cells':>8s} {'by name':>8s} {'by nets':>8s}")
for index, (label, _, _) in enumerate(classes):
    print(f"{label:32s} {counts[index]:8d} {named_counts[index]:8d} {counts[index] - named_counts[index]:8d}")
print(f"{neutral_name:32s} {counts[neutral]:8d}   ({unconnected} logic cells reached no unit)")
print(f"{'SRAM macros':32s} {len(macros):8d}")

# Layout for drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


die_box = db.Box(*(round(value * def_to_dbu) for value in die))
text_height = 2.6 * um
alignments = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}


def text(string, x, y, height=text_height, align="left", rotate=False):
    label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, round(x), round(y)))
    label.size = round(height)
    label.font = 2
    label.halign = alignments[align]
    label.valign = db.Text.VAlignCenter
    top.shapes(layer("text")).insert(label)


# Cells and die outline
for index, region in enumerate(shapes):
    top.shapes(layer(f"class{index}")).insert(region)
top.shapes(layer("die")).insert(die_box)

# SRAM macros, named inside along their long side on two lines
for name, box in macros:
    top.shapes(layer("macro")).insert(box)
    head, tail = name.rsplit(".", 1)
    text(f"{head}.\n{tail}", box.center().x, box.center().y, 2.0 * um, align="centre",
         rotate=box.height() > box.width())

# Ports as ticks outside the die, with one label per group
tick = 2.0 * um
margin = 34 * um
group_names = [
    ("gyro", "gyro"), ("hall", "Hall"), ("act", "actuator"), ("reg_clk", "clocks, resets"),
    ("reg_rst", "clocks, resets"), ("reg", "register port"), ("scan", "scan, test"),
    ("test", "scan, test"), ("clk", "clocks, resets"), ("rst", "clocks, resets"),
    ("line", "line timing"), ("coord", "coordinates"),
]
group_positions = defaultdict(list)
for pin in pins:
    if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
        continue
    x, y = (round(value * def_to_dbu) for value in pin["at"])
    if abs(x - die_box.left) <= abs(x - die_box.right):
        side, marker = "west", db.Box(die_box.left - tick, y - 60, die_box.left, y + 60)
    else:
        side, marker = "east", db.Box(die_box.right, y - 60, die_box.right + tick, y + 60)
    direction = "pin_out" if pin["direction"] == "OUTPUT" else "pin_in"
    top.shapes(layer(direction)).insert(marker)
    group = next((label for prefix, label in group_names if pin["name"].startswith(prefix)), None)
    if group is None:
        sys.exit(f"layout_picture: no port group for {pin['name']}")
    group_positions[(side, group)].append(y)

for side in ("west", "east"):
    labels = sorted((sorted(ys)[len(ys) // 2], group)
                    for (pin_side, group), ys in group_positions.items() if pin_side == side)
    spacing = text_height * 1.5
    placed = []
    for y, group in labels:
        if placed and y < placed[-1][0] + spacing:
            y = placed[-1][0] + spacing
        placed.append((y, group))
    for y, group in placed:
        if side == "west":
            text(group, die_box.left - tick - 0.8 * um, y, align="right")
        else:
            text(group, die_box.right + tick + 0.8 * um, y)

# Legend below the die
legend_top = die_box.bottom - 6 * um
entries = [(f"class{index}", label) for index, (label, _, _) in enumerate(classes)]
entries += [(f"class{neutral}", neutral_name), ("macro", "SRAM macro"),
            ("pin_in", "input port"), ("pin_out", "output port")]
columns = 3
column_width = (die_box.width() + 2 * margin) // columns
swatch = round(text_height)
for index, (key, label) in enumerate(entries):
    x = die_box.left - margin + (index % columns) * column_width
    y = legend_top - (index // columns) * round(text_height * 1.8)
    top.shapes(layer(key)).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    text(label, x + swatch + um, y)
legend_bottom = legend_top - ((len(entries) - 1) // columns) * round(text_height * 1.8) - 3 * um

# Drawing
colors = {f"class{index}": color for index, (_, color, _) in enumerate(classes)}
colors[f"class{neutral}"] = neutral_color
colors.update({"die": "#404040", "macro": "#000000", "text": "#000000",
               "pin_in": "#000000", "pin_out": "#e377c2"})

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("grid-show-ruler", "false")
cellview = view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
drawing_order = [f"class{index}" for index in range(neutral + 1)]
drawing_order += ["die", "macro", "pin_in", "pin_out", "text"]
for key in drawing_order:
    if key not in layers:
        continue
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[key])
    node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    color = int(colors[key][1:], 16)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
    if key == "die":
        node.dither_pattern = 1
        node.width = 1
    elif key == "macro":
        node.fill_color = 0xffffff
        node.width = 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = db.Box(die_box.left - margin, legend_bottom, die_box.right + margin, die_box.top + 3 * um)
width = 1000
height = round(width * frame.height() / frame.width())
view.save_image_with_options(png_path, width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
print(f"{png_path}: {width} x {height}")
