import re
import sys
from collections import defaultdict

lef_path, cell, clock_text, flop = sys.argv[1:5]
clocks = clock_text.split()

macro = None
pins = {}
name = None
for line in open(lef_path):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif macro == cell and words[:1] == ["PIN"]:
        name = words[1]
    elif macro == cell and name and words[:1] == ["DIRECTION"]:
        pins[name] = words[1]
    elif macro == cell and name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
        del pins[name]
        name = None
    elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
        name = None

if macro is None or not pins:
    sys.exit(f"handoff_parent: no pins of {cell} in {lef_path}")
missing = [clock for clock in clocks if clock not in pins]
if missing:
    sys.exit(f"handoff_parent: {lef_path} has no clock port {' '.join(missing)}")
strange = sorted(pin for pin, direction in pins.items() if direction not in ("INPUT", "OUTPUT"))
if strange:
    sys.exit(f"handoff_parent: ports neither input nor output: {' '.join(strange)}")

# BUSES
bits = defaultdict(list)
scalars = []
for pin in pins:
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if match:
        bits[match.group(1)].append(int(match.group(2)))
    else:
        scalars.append(pin)

def net(pin):
    return "n_" + pin

def register(pin):
    return "r_" + re.sub(r"\W", "_", pin).strip("_")

# NETLIST
# Every signal port of the block gets a flop of its own, all clocked by reg_clk, and the block's
# clock ports are driven straight from the parent's ports.
out = [f"module {cell}_parent ({', '.join(clocks)}, reg_clk, seed);"]
out += [f"  input {clock};" for clock in clocks]
out += ["  input reg_clk;", "  input seed;"]
for bus, indexes in sorted(bits.items()):
    out.append(f"  wire [{max(indexes)}:{min(indexes)}] {net(bus)};")
for pin in sorted(scalars):
    if pin not in clocks:
        out.append(f"  wire {net(pin)};")

connections = [f".{clock}({clock})" for clock in clocks]
connections += [f".{bus}({net(bus)})" for bus in sorted(bits)]
connections += [f".{pin}({net(pin)})" for pin in sorted(scalars) if pin not in clocks]
out.append(f"  {cell} u_block (")
out.append(",\n".join("    " + connection for connection in connections))
out.append("  );")

for pin in sorted(pins):
    if pin in clocks:
        continue
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    wire = f"{net(match.group(1))}[{match.group(2)}]" if match else net(pin)
    if pins[pin] == "INPUT":
        out.append(f"  {flop} {register(pin)} (.CLK(reg_clk), .D(seed), .QN({wire}));")
    else:
        out.append(f"  {flop} {register(pin)} (.CLK(reg_clk), .D({wire}), .QN());")
out.append("endmodule")
print("\n".join(out))
