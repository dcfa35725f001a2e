#!/usr/bin/env python3
import sys


def pins(path):
    found = {}
    name = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL pins: cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            name = words[1]
            found[name] = []
        elif name and words == ["END", name]:
            name = None
        elif name and words:
            found[name].append(" ".join(words))
    return found


new_path, old_path = sys.argv[1:3]
new, old = pins(new_path), pins(old_path)
failures = 0
for name in sorted(set(new) | set(old)):
    if name not in new:
        print(f"FAIL pins: {name} of {old_path} is missing")
    elif name not in old:
        print(f"FAIL pins: {name} is not in {old_path}")
    elif new[name] != old[name]:
        print(f"FAIL pins: {name} differs from {old_path}")
    else:
        continue
    failures += 1
if not old:
    print(f"FAIL pins: {old_path} has no pin")
    failures += 1
print(f"lef pins: {len(new)} pins, {len(new) - failures} as in {old_path}")
sys.exit(1 if failures else 0)
