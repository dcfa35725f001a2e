import sys

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02

mode, corner, block_path, model_path = sys.argv[1:5]
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL model: {text}")


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return rows
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 7 or words[0] not in ("arc", "bound", "through"):
            fail(f"{path} line {number} is not understood: {line}")
            continue
        kind, port, clock, check, edge, value, other = words
        try:
            number_value = float(value)
        except ValueError:
            fail(f"{path} line {number} has no number: {line}")
            continue
        rows[(port, clock, check, edge)] = (kind, number_value, other)
    if not rows:
        fail(f"{path} holds no arc")
    return rows


def split(rows):
    bounds = {key: row[1:] for key, row in rows.items() if row[0] == "bound"}
    return bounds, {key: row for key, row in rows.items() if row[0] != "bound"}


def allowance(value):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value))


block_bounds, block = split(read(block_path))
model_bounds, model = split(read(model_path))

# BOUNDS
for key in sorted(set(block_bounds) | set(model_bounds)):
    port, clock, check, edge = key
    label = f"maximum delay to {port} ({edge})"
    if key not in model_bounds:
        value, other = block_bounds[key]
        fail(f"{label}: no parent constraint bounds the pin, where the block leaves {value:.1f} ps to {other}")
        continue
    if key not in block_bounds:
        fail(f"{label}: the parent's constraint allows {model_bounds[key][0]:.1f} ps, which the block does not bound")
        continue
    parent_value = model_bounds[key][0]
    block_value, other = block_bounds[key]
    gap = parent_value - block_value
    text = (f"{label}: the parent's constraint allows {parent_value:.1f} ps, the block leaves {block_value:.1f} ps "
            f"to {other} ({gap:+.1f} ps")
    if abs(gap) > allowance(block_value):
        fail(f"{text}, over {allowance(block_value):.1f})")
    else:
        print(f"bound: {text})")

# ARCS
compared = 0
worst = (0.0, None)
bounded = {key[0] for key in block_bounds}
for key in sorted(set(block) | set(model)):
    port, clock, check, edge = key
    label = f"{check} {port} from {clock} ({edge})"
    if key not in model:
        kind, value, other = block[key]
        fail(f"{label}: the model leaves out the block's {value:.1f} ps ({kind} to {other})")
        continue
    if key not in block:
        if port in bounded:
            fail(f"{label}: the model gives the port a {check} check of {model[key][1]:.1f} ps, where the block "
                 f"bounds it by a maximum delay alone")
        else:
            fail(f"{label}: the model has {model[key][1]:.1f} ps, which the block does not time")
        continue
    block_kind, block_value, other = block[key]
    model_value = model[key][1]
    if block_kind == "through":
        fail(f"{label}: the block's path runs from the port {other}, which the model has no arc for")
        continue
    compared += 1
    gap = model_value - block_value
    allowed = allowance(block_value)
    if abs(gap) > worst[0]:
        worst = (abs(gap), label)
    if abs(gap) > allowed:
        fail(f"{label}: model {model_value:.1f} ps, block {block_value:.1f} ps to {other} "
             f"({gap:+.1f} ps, over {allowed:.1f})")

summary = f"{compared} arcs of {mode} at {corner} compared"
if worst[1]:
    summary += f", widest gap {worst[0]:.1f} ps ({worst[1]})"
print(summary)
if failures:
    print(f"check_handoff_model: {failures} failures")
    sys.exit(1)
print("check_handoff_model: pass")
