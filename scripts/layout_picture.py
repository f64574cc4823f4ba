import collections
import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so failures print
# their own message and exit with 1.
def fail(message):
    print("layout_picture: " + message, file=sys.stderr)
    raise SystemExit(1)


DEF_FILE = os.environ["PICTURE_DEF"]
IMAGE_FILE = os.environ["PICTURE_FILE"]
IMAGE_WIDTH = int(os.environ.get("PICTURE_WIDTH", "900"))
LEF_FILES = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")] \
    + os.environ["SRAM_LEFS"].split()

# UNIT COLOURS
# Legend order. Each unit takes the cells named with one of its instance
# prefixes and the logic that feeds them.
UNITS = [
    ("u_ekf", ["u_ekf"], "#e6194b"),
    ("u_homography_build", ["u_homography_build"], "#f58231"),
    ("u_settings_sync", ["u_settings_sync"], "#ffe119"),
    ("u_apb_regs", ["u_apb_regs"], "#bfef45"),
    ("u_coord_gen", ["u_coord_gen"], "#3cb44b"),
    ("u_reciprocal", ["u_reciprocal"], "#42d4f4"),
    ("u_distortion", ["u_distortion"], "#4363d8"),
    ("u_bank_fetch", ["u_bank_fetch"], "#aaffc3"),
    ("u_bilinear", ["u_bilinear"], "#f032e6"),
    ("u_line_*_l", ["u_line_buffer_l", "u_line_writer_l"], "#469990"),
    ("u_line_*_r", ["u_line_buffer_r", "u_line_writer_r"], "#dcbeff"),
    ("u_feature_store", ["u_feature_store"], "#9a6324"),
    ("other units", ["u_pass_through", "u_frame_timer_l", "u_frame_timer_r", "u_rect_out_l", "u_rect_out_r",
                     "u_reset_core", "u_reset_apb", "u_gate_rect", "u_gate_store", "u_gate_filter"], "#fffac8"),
]
OTHER_LABEL = "clock, reset, scan_en"
OTHER_COLOUR = "#808080"
SRAM_LABELS = {"u_line_buffer_l": "left bank", "u_line_buffer_r": "right bank", "u_feature_store": "feature bank"}
FILLER_COLOUR = "#262626"
SRAM_COLOUR = "#ffffff"
DIE_COLOUR = "#707070"
BACKGROUND = "#000000"

# Clock, reset and scan pins are left out of the cone search: they would pull
# the clock tree and the location-stitched scan chains into whatever unit
# reached them first.
SKIPPED_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE", "A_CLK", "A_BIST_CLK"}


# LIBRARY
def read_lef(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs


sizes, outputs = read_lef(LEF_FILES)


# LAYOUT
def read_def(path):
    die, dbu = None, 1000
    cells = {}
    nets = []
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = []
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, macro, x, y, orient = match.groups()
                    cells[name] = (macro, int(x), int(y), orient)
            else:
                head = text.split(" + ")[0]
                nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return die, dbu, cells, nets


die, dbu, cells, nets = read_def(DEF_FILE)
if die is None or not cells or not nets:
    fail(f"no die area, components or nets in {DEF_FILE}")
missing = {cell[0] for cell in cells.values() if cell[0] not in sizes}
if missing:
    fail("no LEF size for " + " ".join(sorted(missing)))


# UNIT OF EVERY CELL
# Named cells (registers, SRAMs) carry their instance prefix. Other logic takes
# the unit of the nearest register or SRAM whose data it feeds. What feeds none
# (clock, reset and scan enable trees, output buffers) stays grey.
unit_of_prefix = {prefix: index for index, (_, prefixes, _) in enumerate(UNITS) for prefix in prefixes}
unit = {}
for name in cells:
    prefix = re.split(r"[./]", name, maxsplit=1)[0]
    if prefix in unit_of_prefix:
        unit[name] = unit_of_prefix[prefix]

drivers_of = collections.defaultdict(list)
for connections in nets:
    driver = [inst for inst, pin in connections if inst in cells and pin in outputs[cells[inst][0]]]
    for inst, pin in connections:
        if inst in cells and pin not in outputs[cells[inst][0]] and pin not in SKIPPED_PINS:
            drivers_of[inst].extend(driver)

queue = collections.deque(name for name in cells if name in unit)
while queue:
    name = queue.popleft()
    for driver in drivers_of[name]:
        if driver not in unit:
            unit[driver] = unit[name]
            queue.append(driver)


# DRAWING
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("sumbawa_rect")
filler_layer = layout.layer(1, 0)
other_layer = layout.layer(2, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
sram_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

cell_counts = collections.Counter()
for name, (macro, x, y, orient) in cells.items():
    width, height = (round(size * dbu) for size in sizes[macro])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if macro.startswith("RM_IHPSG13"):
        top.shapes(sram_layer).insert(box)
        prefix = name.split(".")[0]
        bank = re.search(r"\[(\d+)\\?\]", name)
        label = pya.Text(f"{SRAM_LABELS.get(prefix, prefix)} {bank.group(1) if bank else ''}",
                         pya.Trans(box.center().x, box.center().y))
        label.halign, label.valign = pya.Text.HAlignCenter, pya.Text.VAlignCenter
        top.shapes(text_layer).insert(label)
    elif macro.startswith("sg13g2_fill"):
        top.shapes(filler_layer).insert(box)
    elif name in unit:
        top.shapes(unit_layers[unit[name]]).insert(box)
        cell_counts[unit[name]] += 1
    else:
        top.shapes(other_layer).insert(box)
        cell_counts[None] += 1

for index, (label, _, _) in enumerate(UNITS):
    print(f"{label:24s} {cell_counts[index]:7d} cells")
print(f"{OTHER_LABEL:24s} {cell_counts[None]:7d} cells")
empty = [label for index, (label, _, _) in enumerate(UNITS) if not cell_counts[index]]
if empty:
    fail("no cells of " + ", ".join(empty))

# LEGEND
# A column east of the die, laid out in pixels, because the view draws its
# text at one size whatever the scale.
LEGEND_PIXELS = 230
die_width, die_height = die[2] - die[0], die[3] - die[1]
top.shapes(die_layer).insert(pya.Box(*die))
margin = die_width // 100
pixel = (die_width + 2 * margin) / (IMAGE_WIDTH - LEGEND_PIXELS)  # database units
legend_x = die[2] + margin + round(10 * pixel)
entries = [(label, layer) for (label, _, _), layer in zip(UNITS, unit_layers)] + [(OTHER_LABEL, other_layer)]
for row, (label, layer) in enumerate(entries):
    y = die[3] - round((row + 1) * 28 * pixel)
    top.shapes(layer).insert(pya.Box(legend_x, y, legend_x + round(16 * pixel), y + round(16 * pixel)))
    text = pya.Text(label, pya.Trans(legend_x + round(24 * pixel), y + round(8 * pixel)))
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer, colour, filled=True, frame_width=0):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layer
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)


add_layer(filler_layer, FILLER_COLOUR)
for (_, _, colour), layer in zip(UNITS, unit_layers):
    add_layer(layer, colour)
add_layer(other_layer, OTHER_COLOUR)
add_layer(sram_layer, SRAM_COLOUR, filled=False, frame_width=2)
add_layer(die_layer, DIE_COLOUR, filled=False, frame_width=1)
add_layer(text_layer, "#ffffff")

target = pya.Box(die[0] - margin, die[1] - margin, die[2] + margin + round(LEGEND_PIXELS * pixel), die[3] + margin)
height = round(target.height() / pixel)
view.save_image_with_options(IMAGE_FILE, IMAGE_WIDTH, height, 1, 2, 0, target.to_dtype(layout.dbu), False)
print(f"layout_picture: {IMAGE_FILE}, {IMAGE_WIDTH} x {height} pixels")
