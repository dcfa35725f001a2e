#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
start = text.find("\nPINS ")
end = text.find("\nEND PINS", start)
if not area or start < 0 or end < 0:
    sys.exit(f"pin_order_bad: {source} has no DIEAREA or PINS section")
x0, y0, x1, y1 = (int(value) for value in area.groups())
entries = re.split(r"^(?=    - )", text[start:end], flags=re.M)


def geometry(entry):
    return re.search(r"\+ (?:PORT|LAYER)\b.*;", entry, re.S)


# SIDES
# A pin's edge is the die edge nearest its placement point.
sides = {"west": [], "east": [], "south": [], "north": []}
for index, entry in enumerate(entries):
    placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if not entry.startswith("    - ") or not placed or re.search(r"\+ USE (?:POWER|GROUND)", entry):
        continue
    x, y = int(placed.group(1)), int(placed.group(2))
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(gaps, key=gaps.get)
    sides[side].append((y if side in ("west", "east") else x, index))
for side in sides:
    sides[side].sort()
if len(sides["north"]) < 2 or len(sides["south"]) < 3 or not sides["west"]:
    sys.exit("pin_order_bad: too few pins on the north, south or west edge")


def name(index):
    return entries[index].split()[1]


# SWAP
# Two neighbours in the middle of the north edge trade their shapes and places.
first, second = (index for _, index in sides["north"][len(sides["north"]) // 2 - 1:][:2])
one, two = geometry(entries[first]), geometry(entries[second])
entries[first], entries[second] = (entries[first][:one.start()] + two.group(0) + entries[first][one.end():],
                                   entries[second][:two.start()] + one.group(0) + entries[second][two.end():])

# WEST PIN TO THE SOUTH EDGE
# The top west pin takes the shape of the first south pin, halfway to the second.
(left, south), (right, _) = sides["south"][:2]
west = sides["west"][-1][1]
shape = re.sub(r"(\+ (?:FIXED|PLACED) \( )-?\d+", lambda match: match.group(1) + str((left + right) // 2),
               geometry(entries[south]).group(0), count=1)
moved = geometry(entries[west])
entries[west] = entries[west][:moved.start()] + shape + entries[west][moved.end():]

# RENAME
# The last south pin gets a name that the reference does not hold.
renamed = sides["south"][-1][1]
old = name(renamed)
entries[renamed] = entries[renamed].replace(f"- {old} + NET {old} ", f"- {old}_renamed + NET {old}_renamed ", 1)
if name(renamed) == old:
    sys.exit(f"pin_order_bad: pin {old} not renamed")

open(target, "w").write(text[:start] + "".join(entries) + text[end:])
print(f"pin_order_bad: {name(first)} and {name(second)} swapped on the north edge, {name(west)} moved to "
      f"the south edge, {old} renamed")
