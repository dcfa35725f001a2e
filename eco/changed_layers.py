#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

VIA_LAYERS = {f"VIA{low}{high}": (f"M{low}", f"V{low}", f"M{high}") for low, high in
              ((1, 2), (2, 3), (3, 4), (4, 5), (5, 6), (6, 7), (7, 8), (8, 9))}


def read(path):
    text = open(path).read()
    via_layers = dict(VIA_LAYERS)
    vias = text[text.index("\nVIAS "):text.index("\nEND VIAS")] if "\nVIAS " in text else ""
    for match in re.finditer(r"^\s*- (\S+)(.*?);", vias, re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        via_layers[match.group(1)] = layers.groups() if layers else tuple(sorted(set(re.findall(r"RECT (\S+)", match.group(2)))))
    shapes = {}
    lengths = {}
    for section in ("NETS", "SPECIALNETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            continue
        body = text[start:text.index(f"\nEND {section}", start)]
        for match in re.finditer(r"^\s*- (\S+)(.*?);", body, re.M | re.S):
            by_layer = defaultdict(list)
            for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", match.group(2))[1:]:
                words = path.split()
                if not words:
                    continue
                layer = words[0]
                for word in words[1:]:
                    if word in via_layers:
                        for via_layer in via_layers[word]:
                            by_layer[via_layer].append(path.strip())
                by_layer[layer].append(path.strip())
            shapes[(section, match.group(1))] = {layer: sorted(paths) for layer, paths in by_layer.items()}
            lengths[(section, match.group(1))] = route_length(match.group(2))
    return shapes, lengths


def route_length(statement):
    total = 0
    for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path.split("+ ")[0]):
            if x == "*" and last:
                x = last[0]
            if y == "*" and last:
                y = last[1]
            try:
                point = (int(x), int(y))
            except ValueError:
                continue
            if last:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


base_path, change_path = sys.argv[1:3]
(base, base_lengths), (change, change_lengths) = read(base_path), read(change_path)
changed = defaultdict(set)
for key in set(base) | set(change):
    old, new = base.get(key, {}), change.get(key, {})
    for layer in set(old) | set(new):
        if old.get(layer) != new.get(layer):
            changed[layer].add(key[1])

order = [f"{kind}{level}" for level in range(1, 10) for kind in ("M", "V")]
print(f"layers whose shapes differ between {base_path} and {change_path}:")
for layer in sorted(changed, key=lambda name: order.index(name) if name in order else len(order)):
    print(f"{layer:4s} {len(changed[layer]):3d} nets")
unchanged = [layer for layer in order if layer not in changed]
print("unchanged: " + " ".join(unchanged))

# ROUTED LENGTHS
# Centre-line length of each net whose routing differs, in um, before and after.
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(change_path).read(), re.M).group(1))
nets = sorted({net for nets in changed.values() for net in nets})
print(f"routed length of the {len(nets)} nets that differ (um): net, before, after")
for net in nets:
    before = base_lengths.get(("NETS", net), 0) / dbu
    after = change_lengths.get(("NETS", net), 0) / dbu
    print(f"{net:28s} {before:8.1f} {after:8.1f}")
