#!/usr/bin/env python3
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
if not match:
    sys.exit(f"{sys.argv[1]}: no PINS section")
entries = re.split(r"^    - ", match.group(1), flags=re.M)[1:]
signals = [entry for entry in entries if "USE POWER" not in entry and "USE GROUND" not in entry]
print(f"# Signal pins of {sys.argv[2]}, written by flow/release_pins.py from its final DEF.")
print(f"PINS {len(signals)} ;")
for entry in signals:
    print("    - " + entry, end="")
print("END PINS")
