import re
import sys

good_path, bad_path = sys.argv[1:3]
text = open(good_path).read()


def pin_block(name):
    match = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", text, re.S)
    if not match:
        sys.exit(f"edit: no pin {name} in {good_path}")
    return match.group(0)


# An outline one site wider than the die
text, count = re.subn(r"SIZE 359\.64 BY", "SIZE 359.694 BY", text)
if count != 1:
    sys.exit("edit: no SIZE line of the frozen outline")

# A tile pin moved to the east edge, on M4
block = pin_block("tile_data[5]")
moved = re.sub(r"LAYER M\d ;\n\s*RECT .*;", "LAYER M4 ;\n        RECT  359.556 45.7 359.64 45.724 ;", block)
text = text.replace(block, moved)

# A pixel pin given twice, and the interrupt pin left out
text = text.replace(pin_block("pix_valid"), pin_block("pix_valid") * 2)
text = text.replace(pin_block("irq"), "")

# A blockage over M8 again
text = text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  0 0 359.64 91.53 ;\n", 1)

open(bad_path, "w").write(text)
