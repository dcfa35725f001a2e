import re
import sys
from collections import defaultdict

# Pin edges and layers of the floorplan, by port name; the first pattern that matches holds.
EDGES = [
    (r"tile_.*", "north", {"M5", "M7"}),
    (r"pix_.*", "south", {"M5", "M7"}),
    (r".*", "west", {"M4", "M6"}),
]
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"              # the pins of the layout
STRAP_LAYER = "M8"               # the mesh below them, also shapes of the supply pins
OBSTRUCTION_LAYERS = {f"M{level}" for level in range(1, 8)}

lef_path, def_path, cell = sys.argv[1:4]
failures = 0


def fail(group, text):
    global failures
    failures += 1
    print(f"FAIL {group}: {text}")


def rounded(values):
    return tuple(round(value, 3) for value in values)


# ABSTRACT
size = None
lef_pins = defaultdict(list)
obstructions = defaultdict(list)
section = None
pin = None
layer = None
found_macro = False
try:
    lef_lines = open(lef_path).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL abstract: cannot read {lef_path}: {error.strerror}")
for line in lef_lines:
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        found_macro = words[1] == cell
        section = "macro" if found_macro else None
    elif not found_macro:
        continue
    elif words[0] == "SIZE":
        size = rounded((float(words[1]), float(words[3])))
    elif words[0] == "PIN":
        pin = {"name": words[1], "shapes": [], "direction": None, "use": None}
        lef_pins[words[1]].append(pin)
        section = "pin"
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "DIRECTION" and section == "pin":
        pin["direction"] = words[1]
    elif words[0] == "USE" and section == "pin":
        pin["use"] = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        box = rounded(float(value) for value in words[1:5])
        if section == "pin":
            pin["shapes"].append((layer, box))
        elif section == "obs":
            obstructions[layer].append(box)
    elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
        section = "macro"

if size is None:
    sys.exit(f"FAIL abstract: {lef_path} has no MACRO {cell} with a SIZE")

# LAYOUT
die = None
def_pins = {}
in_pins = False
current = None
try:
    def_lines = open(def_path).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL abstract: cannot read {def_path}: {error.strerror}")
strap_net = None
in_special = False
def_straps = defaultdict(list)
for line in def_lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "SPECIALNETS":
        in_special = True
        continue
    if words[:2] == ["END", "SPECIALNETS"]:
        in_special = False
        continue
    if in_special:
        if words[0] == "-":
            strap_net = words[1] if words[1] in SUPPLY else None
        elif strap_net:
            match = re.search(rf"\b{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$",
                              line.strip())
            if match and int(match.group(1)) > 0:
                width = int(match.group(1))
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                if y1 == y2:
                    box = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
                else:
                    box = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
                def_straps[strap_net].append(box)
        continue
    if words[0] == "UNITS" and "DISTANCE" in words:
        dbu = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) for word in re.findall(r"-?\d+", line)]
        die = numbers
    elif words[0] == "PINS":
        in_pins = True
    elif words[:2] == ["END", "PINS"]:
        in_pins = False
    elif in_pins and words[0] == "-":
        current = {"name": words[1], "shapes": [], "direction": None, "use": None}
        def_pins[words[1]] = current
        for key in ("DIRECTION", "USE"):
            if key in words:
                current[key.lower()] = words[words.index(key) + 1]
        offsets = []
    elif in_pins and current and words[:2] == ["+", "LAYER"]:
        numbers = [float(word) for word in re.findall(r"-?\d+", " ".join(words[3:]))]
        offsets.append((words[2], numbers))
    elif in_pins and current and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
        x, y = float(words[3]), float(words[4])
        if words[6] != "N":
            fail("pins", f"{current['name']} is placed {words[6]} in the layout, which this check does not read")
        for shape_layer, (x1, y1, x2, y2) in offsets:
            box = rounded(((x + x1) / dbu, (y + y1) / dbu, (x + x2) / dbu, (y + y2) / dbu))
            current["shapes"].append((shape_layer, box))

if die is None or not def_pins:
    sys.exit(f"FAIL abstract: {def_path} has no DIEAREA or no PINS")

# OUTLINE
die_size = rounded(((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu))
if die[0] != 0 or die[1] != 0:
    fail("outline", f"the die starts at ({die[0] / dbu}, {die[1] / dbu}), not at the origin")
if size != die_size:
    fail("outline", f"abstract {size[0]} x {size[1]} um, die {die_size[0]} x {die_size[1]} um")


def edge_of(box):
    x1, y1, x2, y2 = box
    sides = []
    if y2 == die_size[1]:
        sides.append("north")
    if y1 == 0:
        sides.append("south")
    if x1 == 0:
        sides.append("west")
    if x2 == die_size[0]:
        sides.append("east")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def shapes(pin):
    return ", ".join(f"{shape_layer} {box}" for shape_layer, box in sorted(pin["shapes"])) or "nothing"


# PINS
for name in sorted(set(lef_pins) - set(def_pins)):
    fail("pins", f"{name} is in the abstract but not in the layout")
for name, layout_pin in sorted(def_pins.items()):
    copies = lef_pins.get(name, [])
    if not copies:
        fail("pins", f"{name} is missing from the abstract")
        continue
    if len(copies) > 1:
        fail("pins", f"{name} is in the abstract {len(copies)} times")
    abstract_pin = copies[0]
    if abstract_pin["direction"] != layout_pin["direction"]:
        fail("pins", f"{name} is {abstract_pin['direction']} in the abstract, {layout_pin['direction']} in the layout")
    if name in SUPPLY:
        continue
    if sorted(abstract_pin["shapes"]) != sorted(layout_pin["shapes"]):
        fail("pins", f"{name} is at {shapes(abstract_pin)} in the abstract, {shapes(layout_pin)} in the layout")
    edge, layers = next((edge, layers) for pattern, edge, layers in EDGES if re.fullmatch(pattern, name))
    for shape_layer, box in abstract_pin["shapes"]:
        side = edge_of(box)
        if side != edge:
            fail("pins", f"{name} is on the {side} edge, not the {edge} edge")
        if shape_layer not in layers:
            fail("layers", f"{name} is on {shape_layer}, not {' or '.join(sorted(layers))}")

# SUPPLY PINS
for name, use in SUPPLY.items():
    copies = lef_pins.get(name, [])
    if not copies:
        continue
    abstract_pin = copies[0]
    if abstract_pin["use"] != use:
        fail("supply", f"{name} is USE {abstract_pin['use']}, not {use}")
    off_layer = sorted({shape_layer for shape_layer, _ in abstract_pin["shapes"]} - {SUPPLY_LAYER, STRAP_LAYER})
    if off_layer:
        fail("supply", f"{name} has shapes on {', '.join(off_layer)}")
    pin_shapes = sorted(box for shape_layer, box in abstract_pin["shapes"] if shape_layer == SUPPLY_LAYER)
    layout_shapes = sorted(box for _, box in def_pins[name]["shapes"]) if name in def_pins else []
    if pin_shapes != layout_shapes:
        fail("supply", f"{name} has {len(pin_shapes)} {SUPPLY_LAYER} straps in the abstract and "
                       f"{len(layout_shapes)} in the layout, or they differ")
    strap_shapes = sorted(box for shape_layer, box in abstract_pin["shapes"] if shape_layer == STRAP_LAYER)
    layout_straps = sorted(rounded(value / dbu for value in box) for box in def_straps[name])
    if not layout_straps:
        fail("supply", f"the layout has no {STRAP_LAYER} strap of {name}")
    if strap_shapes != layout_straps:
        fail("supply", f"{name} has {len(strap_shapes)} {STRAP_LAYER} straps in the abstract and "
                       f"{len(layout_straps)} in the layout, or they differ")

# OBSTRUCTIONS
for obstruction_layer in sorted(set(obstructions) - OBSTRUCTION_LAYERS):
    fail("obstructions", f"the abstract blocks {obstruction_layer}")
for obstruction_layer in sorted(OBSTRUCTION_LAYERS - set(obstructions)):
    fail("obstructions", f"the abstract leaves {obstruction_layer} open")
for name, copies in sorted(lef_pins.items()):
    if name in SUPPLY:
        continue
    for shape_layer, _ in copies[0]["shapes"]:
        if shape_layer not in OBSTRUCTION_LAYERS:
            fail("layers", f"{name} has a shape on {shape_layer}")

signals = len([name for name in def_pins if name not in SUPPLY])
print(f"abstract {size[0]} x {size[1]} um, {signals} signal pins, "
      f"{sum(len(lef_pins[name][0]['shapes']) for name in SUPPLY if name in lef_pins)} supply straps, "
      f"blockages on {', '.join(sorted(obstructions, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99))}")
if failures:
    print(f"check_handoff_abstract: {failures} failures")
    sys.exit(1)
print("check_handoff_abstract: pass")
