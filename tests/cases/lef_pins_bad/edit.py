#!/usr/bin/env python3
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"(  PIN pix_data\[3\]\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)"
shift = lambda m: f"{m.group(1)}{m.group(2)} {float(m.group(3)) + 0.1:.3f} {m.group(4)} {float(m.group(5)) + 0.1:.3f}"
text, count = re.subn(pattern, shift, text, count=1)
if count != 1:
    sys.exit("pix_data[3] not found")
open(sys.argv[2], "w").write(text)
