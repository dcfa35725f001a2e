import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = r"(- u_rb2\.u_hi\.u_ram fakeram_256x64 \+ FIXED \( )(\d+)( \d+ \))"
text, count = re.subn(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 5400) + m.group(3), text)
if count != 1:
    sys.exit("buffer_table_bad: the SRAM u_rb2.u_hi.u_ram was not found")
open(target, "w").write(text)
