#!/usr/bin/env python3
import os
import re
import sys

source, folder = sys.argv[1:3]
text = open(source).read()


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def nets_start():
    return text.index("\nNETS ")


def statement_of(inst, pin):
    match = re.compile(r"\( " + re.escape(escape(inst)) + " " + pin + r" \)").search(text, nets_start())
    if not match:
        return None
    start = text.rindex("\n    - ", 0, match.start()) + 1
    return start, text.index(";", match.start()) + 1


def net_of(inst, pin):
    span = statement_of(inst, pin)
    if not span:
        sys.exit(f"eco2_spares_bad: {inst} {pin} is on no net")
    return unescape(text[span[0]:span[1]].split()[1])


def replace(start, end, new):
    global text
    text = text[:start] + new + text[end:]


def recount(section, change):
    match = re.compile(rf"^{section} (\d+) ;", re.M).search(text)
    replace(match.start(), match.end(), f"{section} {int(match.group(1)) + change} ;")


# Every edit starts from the change as listed, so a layout that differs from the list stops here
# instead of planting a fault that is already there.
def detach(inst, pin, net):
    span = statement_of(inst, pin)
    found = unescape(text[span[0]:span[1]].split()[1]) if span else None
    if found != net:
        sys.exit(f"eco2_spares_bad: {inst} {pin} is on {found or 'no net'}, not {net}")
    start, end = span
    replace(start, end, re.sub(r"\( " + re.escape(escape(inst)) + " " + pin + r" \) ?", "", text[start:end], count=1))


def attach(net, inst, pin):
    match = re.compile(r"^    - " + re.escape(escape(net)) + " ", re.M).search(text, nets_start())
    if not match:
        sys.exit(f"eco2_spares_bad: no net {net}")
    replace(match.end(), match.end(), f"( {escape(inst)} {pin} ) ")


def add_net(net, inst, pin):
    end = text.index("\nEND NETS")
    replace(end, end, f"\n    - {net} ( {inst} {pin} ) + USE SIGNAL ;")
    recount("NETS", 1)


def rewire(inst, pin, old, new):
    detach(inst, pin, old)
    attach(new, inst, pin)


# USED
# A gate input back on its tie, a flop's D left open so that the gate before it drives nothing, a
# flop's clock on a gated leaf, a flop's scan enable on a reset net, and a gate input on the wrong
# new net
rewire("spare_55_aoi22_0", "A1", "eco2_err_clear", "spare_55_low")
detach("spare_37_axi_flop", "D", "eco2_clear_next")
icg = re.search(r"^    - (\S+) ICG\S+ ", text, re.M)
if not icg:
    sys.exit("eco2_spares_bad: no clock gate in the DEF")
gated = net_of(unescape(icg.group(1)), "GCLK")
rewire("spare_37_axi_flop", "CLK", net_of("spare_37_axi_flop", "CLK"), gated)
rewire("spare_55_flop", "SE", net_of("spare_55_flop", "SE"), "net6182")
rewire("spare_55_nand2_0", "B", "eco2_clear_n", "eco2_count_error")

# MOVES
# One pin left on its old net, and one taken off its old net but left open
rewire("_059178_", "A2", "eco2_rst_or_clear_n", "net6182")
detach("_059136_", "A3", "eco2_bit0_low_or_clear")

# FREE SPARES AND NEW NETS
# A free gate's output on a net that the list does not name, a free gate's input and a free flop's
# D taken off their tie
add_net("eco2_stray", "spare_37_xor2_0", "Y")
rewire("spare_55_buf_0", "A", "spare_55_low", "eco2_clear_n")
rewire("spare_55_axi_flop", "D", "spare_55_low", "net6574")

# DISTANCE
# The free NAND2s of clusters spare_37 and spare_56 go to the east end of the band, onto cluster
# spare_36's first NAND2. The base's rule still passes on this DEF because spare_37 and spare_55
# keep their taken NAND2s in place, so the fault shows only if taken spares are not counted.
place = r"^(    - {} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \))"
east = re.search(place.format("spare_36_nand2_0"), text, re.M)
if not east:
    sys.exit("eco2_spares_bad: spare_36_nand2_0 is not placed")
# The free OAI22 of cluster spare_37 goes there too, a further loss of the kind that the change
# took, which takes listed cells past their figures and unlisted cells past 21 um.
for cell in ("spare_37_nand2_1", "spare_56_nand2_0", "spare_56_nand2_1", "spare_37_oai22_0"):
    west = re.search(place.format(cell), text, re.M)
    if not west:
        sys.exit(f"eco2_spares_bad: {cell} is not placed")
    replace(west.start(2), west.end(2), east.group(2))

os.makedirs(folder, exist_ok=True)
open(os.path.join(folder, "bad.def"), "w").write(text)
