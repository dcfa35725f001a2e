#!/usr/bin/env python3
import re
import sys
from collections import Counter

SIDES = ("west", "east", "south", "north")
ALONG = {"west": 1, "east": 1, "south": 0, "north": 0}        # axis of the order, 0 for x
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
RECTANGLE = re.compile(r"\+\s*LAYER\s+\S+(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                       + POINT + r"\s*" + POINT)
POLYGON = re.compile(r"\+\s*POLYGON\s+\S+(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?((?:\s*"
                     + POINT + r")+)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\w+)")

faults = []


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# INPUTS

# Returns the die as (x0, y0, x1, y1) or None, and each signal pin's shapes as boxes on the die.
def read_pins(path, label):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        faults.append(f"cannot read {label} {path}: {getattr(error, 'strerror', None) or error}")
        return None, None

    die = None
    area = re.search(r"^\s*DIEAREA\s+((?:" + POINT + r"\s*)+);", text, re.M)
    if area:
        points = [(int(x), int(y)) for x, y in re.findall(POINT, area.group(1))]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        die = (min(xs), min(ys), max(xs), max(ys))

    match = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.S | re.M)
    if not match:
        faults.append(f"{label} {path} has no PINS section")
        return die, None
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        faults.append(f"{label} {path} holds {len(statements)} pins, its PINS line says {match.group(1)}")

    pins = {}
    names = Counter()
    for statement in statements:
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            faults.append(f"{label} {path}: statement not understood: {statement[:60]}")
            continue
        name = unescape(head.group(1))
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        names[name] += 1
        pins[name] = read_ports(statement)
        if pins[name] is None:
            faults.append(f"{label} {path}: pin {name} has a port without a placed shape")
    for name, count in sorted(names.items()):
        if count > 1:
            faults.append(f"{label} {path} holds pin {name} {count} times")
    if not names:
        faults.append(f"{label} {path} holds no signal pin")
    return die, pins


def read_ports(statement):
    ports = re.split(r"\+\s*PORT\b", statement)
    ports = ports[1:] if len(ports) > 1 else ports
    boxes = []
    for port in ports:
        placed = PLACEMENT.search(port)
        if not placed or placed.group(3) not in TURNS or re.search(r"\+\s*VIA\b", port):
            return None
        turn = TURNS[placed.group(3)]
        origin = int(placed.group(1)), int(placed.group(2))
        shapes = [[(int(x0), int(y0)), (int(x1), int(y1))] for x0, y0, x1, y1 in RECTANGLE.findall(port)]
        shapes += [[(int(x), int(y)) for x, y in re.findall(POINT, found[0])] for found in POLYGON.findall(port)]
        if not shapes:
            return None
        for shape in shapes:
            points = [turn(x, y) for x, y in shape]
            xs = [origin[0] + x for x, _ in points]
            ys = [origin[1] + y for _, y in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


# SIDES

def edges(shapes, die):
    touched = set()
    for x0, y0, x1, y1 in shapes:
        touched.update(side for side, hit in zip(SIDES, (x0 <= die[0], x1 >= die[2], y0 <= die[1], y1 >= die[3]))
                       if hit)
    return touched


# Each pin's edge and its place along the edge, as the centre of its shapes.
def place_pins(pins, die, label):
    places = {}
    for name, shapes in sorted(pins.items()):
        if shapes is None:
            continue
        touched = edges(shapes, die)
        if len(touched) != 1:
            where = " and ".join(side for side in SIDES if side in touched) or "no"
            faults.append(f"{label} pin {name} touches {where} {'edge' if len(touched) < 2 else 'edges'} "
                          f"of the die")
            continue
        side = touched.pop()
        axis = ALONG[side]
        low = min(box[axis] for box in shapes)
        high = max(box[axis + 2] for box in shapes)
        places[name] = (side, low + high)
    return places


# ORDER

# Indices of a longest run of the sequence that never decreases.
def longest_run(sequence):
    tails = []
    previous = [None] * len(sequence)
    for index, value in enumerate(sequence):
        low, high = 0, len(tails)
        while low < high:
            middle = (low + high) // 2
            if sequence[tails[middle]] <= value:
                low = middle + 1
            else:
                high = middle
        previous[index] = tails[low - 1] if low else None
        if low == len(tails):
            tails.append(index)
        else:
            tails[low] = index
    kept = set()
    index = tails[-1] if tails else None
    while index is not None:
        kept.add(index)
        index = previous[index]
    return kept


def neighbours(names, index):
    before = names[index - 1] if index else "the corner"
    after = names[index + 1] if index + 1 < len(names) else "the corner"
    return f"{before} and {after}"


# Pins at one place on an edge, on different layers, are taken in the reference's order.
def check_order(places, reference, side):
    common = [name for name in places if places[name][0] == side and reference.get(name, ("",))[0] == side]
    spots = {spot: number for number, spot in enumerate(sorted({reference[name][1] for name in common}))}
    rank = {name: spots[reference[name][1]] for name in common}
    expected = sorted(common, key=lambda name: (rank[name], name))
    found = sorted(common, key=lambda name: (places[name][1], rank[name], name))
    kept = longest_run([rank[name] for name in found])
    for index, name in enumerate(found):
        if index not in kept:
            faults.append(f"{name} is out of order on the {side} edge, between {neighbours(found, index)}, "
                          f"where the reference has it between {neighbours(expected, expected.index(name))}")
    return len(common)


# MAIN

def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (2, 6) or not all(re.fullmatch(r"-?\d+", word) for word in arguments[2:]):
        sys.exit("usage: pin_order.py DEF REFERENCE_PINS_DEF [X0 Y0 X1 Y1 of the reference die in DEF units]")
    def_path, reference_path = arguments[:2]
    die, pins = read_pins(def_path, "DEF")
    reference_die, reference_pins = read_pins(reference_path, "reference")
    if pins is not None and die is None:
        faults.append(f"DEF {def_path} has no DIEAREA")

    # reference die
    # A pins file holds no DIEAREA, so its die comes from the command line.
    given = tuple(int(word) for word in arguments[2:]) or None
    if reference_die and given and reference_die != given:
        faults.append(f"reference {reference_path} has the die {reference_die}, not {given}")
    reference_die = reference_die or given
    if reference_pins is not None and reference_die is None:
        faults.append(f"reference {reference_path} has no DIEAREA, and none is given")

    counts = Counter()
    if pins and reference_pins:
        for name in sorted(set(reference_pins) - set(pins)):
            faults.append(f"{name} of the reference is missing")
        for name in sorted(set(pins) - set(reference_pins)):
            faults.append(f"{name} is not a pin of the reference")

        places = place_pins(pins, die, "DEF") if die else {}
        reference = place_pins(reference_pins, reference_die, "reference") if reference_die else {}
        for name in sorted(set(places) & set(reference)):
            if places[name][0] != reference[name][0]:
                faults.append(f"{name} is on the {places[name][0]} edge, the reference has it on the "
                              f"{reference[name][0]} edge")
        for side in SIDES:
            counts[side] = check_order(places, reference, side)

    # REPORT
    for text in faults:
        print(f"FAIL pins: {text}")
    if faults:
        print(f"pins: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}, {def_path} against {reference_path}")
        sys.exit(1)
    print(f"pins: {len(pins)} signal pins with the reference's names and edges, in its order along each edge "
          f"({', '.join(f'{side} {counts[side]}' for side in SIDES)})")


if __name__ == "__main__":
    main()
