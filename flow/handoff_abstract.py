import re
import sys

# Signals route on M1 to M7, and M8 and M9 hold only the supply straps. The raw abstract blocks M8,
# M9 and the implant layers over the whole die, which would cover the supply pins and forbid the
# parent's mesh, so only the M1 to M7 blockages are kept. The M8 straps join the M9 ones as shapes
# of the VDD and VSS pins, so that the level above sees them and routes no signal across them.
KEPT_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_PINS = {"VDD", "VSS"}
STRAP_LAYER = "M8"

raw_path, def_path, out_path = sys.argv[1:4]
lines = open(raw_path).read().splitlines()


def def_straps(path, layer):
    """Rectangles in um of each supply net's stripes on one layer, from the DEF's special nets."""
    straps = {name: [] for name in SUPPLY_PINS}
    dbu = None
    net = None
    in_special = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            dbu = float(words[3])
        elif words[:1] == ["SPECIALNETS"]:
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif in_special and words[:1] == ["-"]:
            net = words[1] if words[1] in SUPPLY_PINS else None
        elif in_special and net:
            match = re.search(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$",
                              line.strip())
            if not match or int(match.group(1)) == 0:
                continue
            width = int(match.group(1))
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            if y1 == y2:
                box = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
            elif x1 == x2:
                box = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
            else:
                sys.exit(f"handoff_abstract: a diagonal {layer} stripe of {net}: {line.strip()}")
            straps[net].append(box)
    if dbu is None:
        sys.exit(f"handoff_abstract: {path} has no UNITS DISTANCE")
    return {name: [tuple(value / dbu for value in box) for box in boxes] for name, boxes in straps.items()}


straps = def_straps(def_path, STRAP_LAYER)
for name in SUPPLY_PINS:
    if not straps[name]:
        sys.exit(f"handoff_abstract: {def_path} has no {STRAP_LAYER} stripe of {name}")

out = []
pins = set()
in_obs = False
keep_layer = False
pin = None
in_port = False
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pins.add(words[1])
        pin = words[1]
    if pin in SUPPLY_PINS and words == ["PORT"]:
        in_port = True
    elif in_port and words == ["END"]:
        out.append(f"      LAYER {STRAP_LAYER} ;")
        out.extend(f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in straps[pin])
        in_port = False
        pin = None
    if words == ["OBS"]:
        in_obs = True
        out.append(line)
        continue
    if in_obs:
        if words == ["END"]:
            in_obs = False
            out.append(line)
            continue
        if words[:1] == ["LAYER"]:
            keep_layer = words[1] in KEPT_LAYERS
        elif words[:1] not in (["RECT"], ["POLYGON"]):
            sys.exit(f"handoff_abstract: unexpected line in OBS: {line.strip()}")
        if keep_layer:
            out.append(line)
        continue
    out.append(line)

missing = SUPPLY_PINS - pins
if missing:
    sys.exit(f"handoff_abstract: the raw abstract has no pin {', '.join(sorted(missing))}")
if not any(re.match(r"\s*MACRO\s", line) for line in out):
    sys.exit("handoff_abstract: the raw abstract has no MACRO")

with open(out_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
