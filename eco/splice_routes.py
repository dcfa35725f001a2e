#!/usr/bin/env python3
import re
import sys

edit_path, routes_path, nets_path, out_path = sys.argv[1:5]


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"splice: no NETS section in {path}")
    return text.find("\n", start + 1) + 1, end + 1


def entries(text, path):
    start, end = nets_section(text, path)
    found = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", text[start:end], re.M | re.S):
        found[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return found


def connections(entry):
    return re.split(r"\+ (USE|ROUTED)", entry, maxsplit=1)[0].split()


edit = open(edit_path).read()
routes = open(routes_path).read()
names = [line.strip() for line in open(nets_path) if line.strip()]
edit_entries = entries(edit, edit_path)
route_entries = entries(routes, routes_path)

failed = False
spliced = []
for name in names:
    key = re.sub(r"([\[\]])", r"\\\1", name) if name not in edit_entries else name
    if key not in edit_entries or key not in route_entries:
        print(f"FAIL splice: net {name} is missing from {'the edited' if key not in edit_entries else 'the routed'} DEF")
        failed = True
        continue
    old, new = edit_entries[key][2], route_entries[key][2]
    if connections(old) != connections(new):
        print(f"FAIL splice: net {name} has other pins in the routed DEF")
        failed = True
    if "+ ROUTED" not in new:
        print(f"FAIL splice: net {name} was not routed")
        failed = True
    spliced.append((edit_entries[key][0], edit_entries[key][1], new))
if failed:
    sys.exit(1)

for start, end, new in sorted(spliced, reverse=True):
    edit = edit[:start] + new + edit[end:]
open(out_path, "w").write(edit)
print(f"splice: {len(spliced)} nets routed into {out_path}")
