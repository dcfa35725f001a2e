#!/usr/bin/env python3
import re
import sys

netlist, report, output = sys.argv[1:4]
chains = {}
for line in open(report):
    fields = re.findall(r"\{([^}]*)\}|(\S+)", line)
    words = [braced or bare for braced, bare in fields]
    if words[:1] == ["chain"]:
        chains[int(words[1])] = [word.replace("\\", "") for word in words[3:]]

text = open(netlist).read()


def instance(name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
    start = text.index(" " + escaped) + 1
    return start, text.index(";", start)


def set_pin(name, pin, net):
    global text
    start, end = instance(name)
    statement = re.sub(r"\." + pin + r"\([^()]*\)", "." + pin + "(" + net + ")", text[start:end])
    text = text[:start] + statement + text[end:]


def pin_net(name, pin):
    start, end = instance(name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1)


# Chain 3 skips its tenth flop
set_pin(chains[3][10], "SI", pin_net(chains[3][9], "SI"))

# A flop of chain 12 has lost scan_en
set_pin(chains[12][500], "SE", "1'b0")

# Chain 15 is cut after its twentieth flop
set_pin(chains[15][20], "SI", "1'b0")

open(output, "w").write(text)
