import collections
import os
import re
import pya

platform = os.path.abspath(platform)
image_width = int(globals().get("width", 1600))
requested_height = globals().get("height")

# CELL SIZES
lef_dir = os.path.join(platform, "lef")
lef_names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + ["fakeram_256x64.lef"]
sizes = {}
for name in lef_names:
    macro = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# DEF
# Only the die, the components, the pins and the connections of each net are kept. Routing and
# the supply mesh are skipped.
die = None
components = {}
pins = []
nets = []
section = None
statement = []
reading = False
connect_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
        continue
    if section is None:
        if words[0] == "DIEAREA":
            die = [int(value) for value in words if value.lstrip("-").isdigit()]
        elif words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        continue

    if section == "NETS":
        if words[0] == "-":
            net = []
            nets.append(net)
            head = line.split("+", 1)[0]
            net.extend(connect_pattern.findall(head[head.index(words[1]) + len(words[1]):]))
            reading = "+" not in line and not line.rstrip().endswith(";")
        elif reading:
            net.extend(connect_pattern.findall(line.split("+", 1)[0]))
            reading = "+" not in line and not line.rstrip().endswith(";")
        continue

    if section in ("COMPONENTS", "PINS"):
        statement.extend(words)
        if not line.rstrip().endswith(";"):
            continue
        words, statement = statement, []
        if section == "COMPONENTS":
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    components[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
        else:
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    pins.append((words[1], int(words[at + 2]), int(words[at + 3])))

die_width, die_height = die[2] / units, die[3] / units

# CLASSES
# Synthesis keeps the unit in the names of registers, clock gates and ties only. Every other
# logic cell is named _NNNNNN_ and takes the unit of the cells it connects to below.
unit_order = ["u_ingest", "u_sequencer", "u_window", "lane0", "lane1", "lane2", "u_packer",
               "u_axi_regs", "u_rb", "u_reset_sync"]
unit_pattern = re.compile(r"^(u_ingest|u_sequencer|u_window|u_packer|u_axi_regs|u_reset_sync|u_rb)\d?\.|^lane\\?\[(\d)\\?\]\.")
classes = [
    ("spare", re.compile(r"^spare_\d+_")),
    ("eco", re.compile(r"^eco_")),
    ("fill", re.compile(r"^FILLER_")),
    ("tap", re.compile(r"^(TAP_|PHY_EDGE_)")),
    ("clock", re.compile(r"^(clkbuf_|sram_clock_head)")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer|load_slew)\d+$")),
    ("port", re.compile(r"^(input\d+|output\d+|port_buf\d+|scan_in_gate_|scan_out_gate_|axi_delay_)")),
    ("logic", re.compile(r"^_\d+_$")),
]
used_list = globals().get("used")
used = set()
if used_list:
    for line in open(used_list):
        words = line.split("#")[0].split()
        if words and words[0] == "use":
            used.add(words[1])
kind = {}
unit = {}
for name in components:
    match = unit_pattern.match(name)
    if match:
        kind[name] = "unit"
        unit[name] = f"lane{match.group(2)}" if match.group(2) else match.group(1)
        continue
    if name.startswith("rst$"):
        kind[name] = "unit"
        unit[name] = "u_reset_sync"
        continue
    kind[name] = "other"
    if name in used:
        kind[name] = "used"
        continue
    for label, pattern in classes:
        if pattern.match(name):
            kind[name] = label
            break

# UNIT OF THE LOGIC CELLS
# Clock and scan pins, and nets of more than 24 cells, carry no vote, because they tie every unit
# together. Buffers pass a unit on but keep their own colour.
skip_pins = {"CLK", "SE", "SI", "clk"}
neighbours = collections.defaultdict(list)
for connections in nets:
    cells = [cell for cell, pin in connections if cell != "PIN" and pin not in skip_pins and cell in components]
    if len(cells) < 2 or len(cells) > 24:
        continue
    for cell in cells:
        neighbours[cell].extend(other for other in cells if other != cell)
open_cells = [name for name in components if kind[name] in ("logic", "hold", "repair", "port", "other")]
for sweep in range(40):
    found = {}
    for name in open_cells:
        if name in unit:
            continue
        votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)

counts = collections.Counter(kind.values())
print("cells by kind:", dict(counts))
orphans = sum(1 for name in components if kind[name] == "logic" and name not in unit)
print("logic cells without a unit:", orphans)
print("sweeps:", sweep)

# COLOURS
names = {"u_ingest": "ingest", "u_sequencer": "sequencer", "u_window": "window", "lane0": "lane 0",
         "lane1": "lane 1", "lane2": "lane 2", "u_packer": "packer", "u_axi_regs": "AXI regs",
         "u_rb": "rb logic", "u_reset_sync": "reset sync"}
colours = {"u_ingest": 0x4e79a7, "u_sequencer": 0xf28e2b, "u_window": 0xe15759, "lane0": 0x2e8b3e,
           "lane1": 0x6cc24a, "lane2": 0xa8dc8c, "u_packer": 0xb07aa1, "u_axi_regs": 0xedc948,
           "u_rb": 0x9c755f, "u_reset_sync": 0xff5fa0,
           "logic": 0xc0c0c0, "clock": 0x000000, "hold": 0x5a5a5a, "repair": 0x8c8c8c,
           "port": 0x00a5b5, "tap": 0xd2d2d2, "fill": 0xf2f2f2, "eco": 0x0000ff, "spare": 0xff0000, "used": 0x00c8ff,
           "other": 0xff00ff}
neutral = [("eco", "ECO cells"), ("clock", "clock tree"), ("hold", "hold"), ("repair", "repair"), ("port", "ports, scan"),
           ("tap", "taps"), ("fill", "fill")]

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def box(x1, y1, x2, y2):
    return pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# STANDARD CELLS
macros = []
clusters = collections.defaultdict(pya.DBox)
for name, (macro, x, y, orient) in components.items():
    cell_width, cell_height = sizes[macro]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    shape = pya.DBox(x / units, y / units, x / units + cell_width, y / units + cell_height)
    if macro.startswith("fakeram"):
        macros.append((name, shape))
        continue
    key = kind[name]
    if key in ("unit", "logic") and name in unit:
        key = unit[name]
    if key == "used":
        top.shapes(layer(key)).insert(shape.enlarged(2.0, 2.0))
        clusters[name.split("_")[1]] += shape
        continue
    top.shapes(layer(key)).insert(shape)
    if key == "spare":
        clusters[name.split("_")[1]] += shape

# A spare cluster is drawn as one block a little larger than its cells, which are too small to
# see at the picture's scale.
for shape in clusters.values():
    top.shapes(layer("spare")).insert(shape.enlarged(0.6, 0.6))

# TEXT
generator = pya.TextGenerator.default_generator()
text_layer = layer("text")


def text(string, x, y, size, align="left", rotate=False):
    region = generator.text(string, layout.dbu, size / 0.8)
    bounds = region.bbox()
    dx = {"left": -bounds.left, "centre": -bounds.center().x, "right": -bounds.right}[align]
    region.move(dx, -bounds.center().y)
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    region.move(round(x / layout.dbu), round(y / layout.dbu))
    top.shapes(text_layer).insert(region)
    return region.bbox().width() * layout.dbu


# MACROS
for name, shape in macros:
    top.shapes(layer("macro")).insert(shape)
    pair, half = re.match(r"u_(rb\d)\.u_(lo|hi)", name).groups()
    text(f"{pair} {half}", shape.center().x, shape.center().y, 2.6, "centre")

# PINS
pin_groups = [("tile", "tile input", 0x1f4fb0), ("pixel", "pixel output", 0x8040a8),
              ("axi", "AXI4-Lite, irq", 0xd07000), ("clock_reset", "clk, rst", 0xd01010),
              ("scan", "scan", 0x00906a)]
pin_colours = {group: colour for group, _, colour in pin_groups}
tick = 2.0
spans = collections.defaultdict(list)
for name, x, y in pins:
    if name in ("VDD", "VSS"):
        continue
    x, y = x / units, y / units
    if name.startswith("tile_"):
        group = "tile"
    elif name.startswith("pix_"):
        group = "pixel"
    elif name.startswith(("scan_", "test_mode")):
        group = "scan"
    elif name in ("clk", "axi_aclk", "rst_n"):
        group = "clock_reset"
    else:
        group = "axi"
    if y > die_height - 1:
        shape = box(x - 0.15, die_height, x + 0.15, die_height + tick)
    elif y < 1:
        shape = box(x - 0.15, 0, x + 0.15, -tick)
    else:
        shape = box(0, y - 0.1, -tick, y + 0.1)
    spans[group].append((x, y))
    top.shapes(layer("pin_" + group)).insert(shape)

label_size = 2.6
north = min(x for x, _ in spans["tile"])
top_margin = 1.2

# A row of tile pins that starts at the west edge leaves no room beside it, so the label goes above.
if north > 30:
    text("tile input", north - 1.0, die_height + tick / 2, label_size, "right")
else:
    text("tile input", die_width / 2, die_height + tick + 0.6 + label_size / 2, label_size, "centre")
    top_margin = label_size + 1.8
text("pixel output", die_width / 2, -tick - 0.6 - label_size / 2, label_size, "centre")
for group, label, _ in pin_groups[2:]:
    heights = sorted(y for _, y in spans[group])
    if group == "clock_reset":
        text(label, -tick - 0.6 - label_size / 2, 0.5, label_size, "left", rotate=True)
    else:
        text(label, -tick - 0.6 - label_size / 2, (heights[0] + heights[-1]) / 2, label_size, "centre", rotate=True)

# LEGEND
# Spare cells appear in the legend only on a layout that has them.
if counts["spare"]:
    neutral.insert(0, ("spare", "spare cells"))
if counts["used"]:
    neutral.insert(1, ("used", "spares taken by the change"))
if not counts["eco"]:
    neutral.remove(("eco", "ECO cells"))
legend = [(key, names[key]) for key in unit_order] + neutral
if orphans > 100:
    legend.append(("logic", "no unit"))
row_y = -tick - label_size - 4.0
x = 0.0
for key, label in legend:
    swatch = box(x, row_y - 1.1, x + 2.2, row_y + 1.1)
    top.shapes(layer("swatch_" + key)).insert(swatch)
    x += 3.0 + text(label, x + 3.0, row_y, 2.3) + 3.0
legend_bottom = row_y - 1.6

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()


def style(key, fill, frame=None, width=0, dither=0):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for key in layers:
    if key in colours and key != "used":
        style(key, colours[key])
for key in layers:
    if key.startswith("swatch_"):
        style(key, colours[key[7:]], 0x606060, 1)
    elif key.startswith("pin_"):
        style(key, pin_colours[key[4:]])
# Spares that a change took are drawn above every cell.
if "used" in layers:
    style("used", colours["used"], 0x000000, 1)
style("macro", 0xf7f7f2, 0x202020, 2)
style("text", 0x101010)

frame = pya.DBox(-tick - label_size - 1.6, legend_bottom - 0.8, die_width + 1.0, die_height + tick + top_margin)
image_height = round(image_width * frame.height() / frame.width())
if requested_height:
    image_height = int(requested_height)
    scale = max(frame.width() / image_width, frame.height() / image_height)
    frame = pya.DBox(frame.center(), frame.center()).enlarged(scale * image_width / 2, scale * image_height / 2)

# Oversampling 2 smooths the text and keeps the file under 300 kB, where 3 gives 340 kB.
view.save_image_with_options(out, image_width, image_height, 0, 2, 0, frame, False)
print(f"wrote {out}: {image_width} x {image_height}")
