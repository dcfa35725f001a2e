import re
import sys

good_path, bad_path, good_reset, bad_reset = sys.argv[1:5]
text = open(good_path).read()


def group_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"edit: unbalanced group at {start}")


def pin_span(name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"edit: no pin {name} in {good_path}")
    return start, group_end(start)


def timing_groups(start, end):
    spans = []
    at = text.find("timing()", start, end)
    while at >= 0:
        close = group_end(at)
        spans.append((at, close))
        at = text.find("timing()", close, end)
    return spans


def replace_groups(name, kind, edit):
    global text
    start, end = pin_span(name)
    hits = [(a, b) for a, b in timing_groups(start, end) if f"timing_type : {kind};" in text[a:b]]
    if not hits:
        sys.exit(f"edit: pin {name} has no {kind} arc")
    for a, b in reversed(hits):
        text = text[:a] + edit(text[a:b]) + text[b:]


def later(group):
    return re.sub(r"-?\d+\.?\d*(?=[,\"])", lambda value: f"{float(value.group(0)) + 40:.2f}", group)


# rst_n with tile_valid's setup check against clk
start, end = pin_span("tile_valid")
setup = [text[a:b] for a, b in timing_groups(start, end) if "timing_type : setup_rising;" in text[a:b]]
if not setup:
    sys.exit(f"edit: tile_valid has no setup arc in {good_path}")
start, end = pin_span("rst_n")
if "timing()" in text[start:end]:
    sys.exit(f"edit: rst_n already has an arc in {good_path}")
text = text[:end - 1] + setup[0] + "\n    " + text[end - 1:]

# The pixel valid output without its clock-to-output arcs
replace_groups("pix_valid", "rising_edge", lambda group: "")

# A tile input that needs 40 ps more setup than the block
replace_groups("tile_valid", "setup_rising", later)

# An AXI input without its hold arc
replace_groups("axi_wvalid", "hold_rising", lambda group: "")

open(bad_path, "w").write(text)

# A reset constraint that hands the parent the block's whole 450 ps
reset = open(good_reset).read()
reset, count = re.subn(r"set_max_delay [0-9.]+ ", "set_max_delay 450.0 ", reset)
if count != 1:
    sys.exit(f"edit: {good_reset} holds {count} maximum delays, not one")
open(bad_reset, "w").write(reset)
