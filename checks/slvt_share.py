#!/usr/bin/env python3
import re
import sys

LIMIT = 0.28

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not match:
    print(f"FAIL slvt: {path} has no COMPONENTS section")
    sys.exit(2)
masters = re.findall(r"^\s*- \S+ (\S+)", match.group(2), re.M)
if len(masters) != int(match.group(1)):
    print(f"FAIL slvt: {path} declares {match.group(1)} components and lists {len(masters)}")
    sys.exit(2)
counted = [master for master in masters if not re.match(r"(FILLER|DECAP)", master)]
slvt = sum(1 for master in counted if master.endswith("_ASAP7_75t_SL"))
share = slvt / len(counted)
print(f"slvt: {slvt} of {len(counted)} instances, {100 * share:.1f} % SLVT (limit {100 * LIMIT:.0f} %), "
      f"{len(masters) - len(counted)} fill cells left out")
if share > LIMIT:
    print(f"FAIL slvt: {100 * share:.1f} % of the instances are SLVT")
    sys.exit(1)
