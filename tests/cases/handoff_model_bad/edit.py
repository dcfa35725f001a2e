import re
import sys

# A timing model with three planted faults, for check_handoff_model to reject.
good_path, bad_path = sys.argv[1:3]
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


# The pixel valid output without its clock-to-output arcs
replace_groups("pix_valid", "rising_edge", lambda group: "")

# A tile input that needs 40 ps more setup than the block
replace_groups("tile_valid", "setup_rising", later)

# An AXI input without its hold arc
replace_groups("axi_wvalid", "hold_rising", lambda group: "")

open(bad_path, "w").write(text)
