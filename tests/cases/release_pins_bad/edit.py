#!/usr/bin/env python3
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"(    - tile_data\[7\] .*?\+ FIXED \( )(\d+)( )"
text, count = re.subn(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 54) + m.group(3), text, count=1, flags=re.S)
if count != 1:
    sys.exit("tile_data[7] not found")
open(sys.argv[2], "w").write(text)
