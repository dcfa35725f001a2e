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
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
if not size:
    sys.exit("edit: no SIZE line")
width, height = float(size.group(1)), float(size.group(2))
text = text.replace(size.group(0), f"SIZE {width + 0.054:.3f} BY {size.group(2)} ;", 1)

# A tile pin moved to the east edge, on M4
block = pin_block("tile_data[5]")
moved = re.sub(r"LAYER M\d ;\n\s*RECT .*;", f"LAYER M4 ;\n        RECT  {width - 0.084:.3f} {height / 2:.2f} {width:g} {height / 2 + 0.024:.3f} ;", block)
text = text.replace(block, moved)

# A pixel pin given twice, and the interrupt pin left out
text = text.replace(pin_block("pix_valid"), pin_block("pix_valid") * 2)
text = text.replace(pin_block("irq"), "")

# A blockage over M8 again
text = text.replace("  OBS\n", f"  OBS\n    LAYER M8 ;\n     RECT  0 0 {width:g} {height:g} ;\n", 1)

open(bad_path, "w").write(text)
