#!/usr/bin/env python3
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}


def read_netlist(path):
    cells = {}
    loads = {}
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if match:
                name = "assign " + match.group(1)
                cells[name] = ("assign", {"A": match.group(2), "Y": match.group(1)})
                loads.setdefault(match.group(2), []).append((name, "A"))
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)", body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "H", "L", "GCLK"):
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


# Scan inputs and scan_out ports reached from a net through buffers, inverters and the scan_en
# gates, each with its polarity on arrival.
def continuations(net, cells, loads, invert, seen):
    found = []
    if net.startswith("scan_out["):
        found.append(("port", net, invert))
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if pin == "SI" and master.startswith("SDFH"):
            found.append(("flop", name, invert))
            continue
        if pin != "A" or name in seen:
            continue
        if master == "assign" or re.match(r"(BUF|HB|AND2)", master):
            step = 0
        elif re.match(r"(INV|CKINV)", master):
            step = 1
        else:
            continue
        seen.add(name)
        found += continuations(pins["Y"], cells, loads, invert ^ step, seen)
    return found


def trace(index, cells, loads):
    net = f"scan_in[{index}]"
    invert = 0
    flops = 0
    while True:
        found = continuations(net, cells, loads, invert, set())
        nextflops = [entry for entry in found if entry[0] == "flop"]
        if len(nextflops) != 1:
            ports = [entry for entry in found if entry[1] == f"scan_out[{index}]"]
            return (flops, ports[0][2]) if ports and not nextflops else (flops, None)
        _, name, invert = nextflops[0]
        invert ^= 1
        flops += 1
        net = cells[name][1].get("QN", "")


# Lengths come from the chain report of the stitching step. Polarity comes from the netlist,
# because every scan flop passes SI to QN inverted and buffering may add inverters.
def main():
    netlist, report = sys.argv[1:3]
    lengths = {}
    for line in open(report):
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "chain":
            lengths[int(fields[1])] = int(fields[2])

    cells, loads = read_netlist(netlist)
    args = []
    for index in sorted(lengths):
        flops, invert = trace(index, cells, loads)
        if invert is None:
            invert = lengths[index] % 2
            print(f"note: chain {index} does not trace to scan_out[{index}]; polarity taken from its length",
                  file=sys.stderr)
        elif flops != lengths[index]:
            print(f"note: chain {index} traces through {flops} flops, the report lists {lengths[index]}",
                  file=sys.stderr)
        args.append(f"+length_{index}={lengths[index]} +invert_{index}={invert}")
    print(f"+chains={len(lengths)}")
    print("\n".join(args))


if __name__ == "__main__":
    main()
