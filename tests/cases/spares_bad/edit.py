#!/usr/bin/env python3
import os
import re
import sys

source, plan_path, chains_path, folder = sys.argv[1:5]
text = open(source).read()

points = {}
axi = []
for line in open(plan_path):
    words = line.split()
    if words[:1] == ["cluster"]:
        points[words[1]] = (float(words[3]), float(words[4]))
        axi += [word.split(":")[0] for word in words[5:] if word.split(":")[0].endswith("_axi_flop")]


def nets_start():
    return text.index("\nNETS ")


def statement_of(inst, pin):
    match = re.compile(r"\( " + re.escape(inst) + " " + pin + r" \)").search(text, nets_start())
    if not match:
        sys.exit(f"spares_bad: {inst} {pin} is on no net")
    start = text.rindex("\n    - ", 0, match.start()) + 1
    return start, text.index(";", match.start()) + 1


def statement_named(net):
    start = text.index(f"\n    - {net} ", nets_start()) + 1
    return start, text.index(";", start) + 1


def replace(start, end, new):
    global text
    text = text[:start] + new + text[end:]


def detach(inst, pin):
    start, end = statement_of(inst, pin)
    replace(start, end, re.sub(r"\( " + re.escape(inst) + " " + pin + r" \) ?", "", text[start:end], count=1))


def attach(net, inst, pin):
    start, _ = statement_named(net)
    head = start + len(f"    - {net} ")
    replace(head, head, f"( {inst} {pin} ) ")


def recount(section, change):
    match = re.compile(rf"^{section} (\d+) ;", re.M).search(text)
    replace(match.start(), match.end(), f"{section} {int(match.group(1)) + change} ;")


def move(cells, x, y):
    global text
    pattern = r"^(    - (spare_\w+) \S+ .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))"
    moved = []

    def place(match):
        if match.group(2) not in cells:
            return match.group(0)
        moved.append(match.group(2))
        return f"{match.group(1)}{x} {y}{match.group(3)}"

    text = re.sub(pattern, place, text, flags=re.M)
    if len(moved) != len(cells):
        sys.exit(f"spares_bad: {', '.join(sorted(set(cells) - set(moved)))} not placed")


# Design nets of plain logic, away from the scan and clock pins, to take a spare's pin.
design_nets = []
for match in re.finditer(r"^    - (_\d+_) ([^+;]*)", text[nets_start():], re.M):
    pins = re.findall(r"\( \S+ (\S+) \)", match.group(2))
    if 2 <= len(pins) <= 4 and "spare_" not in match.group(2) and "PIN" not in match.group(2) \
            and not set(pins) & {"QN", "SI", "SE", "CLK", "D", "L", "H", "GCLK", "ENA"}:
        design_nets.append(match.group(1))
    if len(design_nets) == 3:
        break

# PRESENT
# A spare removed with its connections, and a spare of the wrong size
detach("spare_03_inv_1", "A")
replace(*re.search(r"\n    - spare_03_inv_1 [^\n]*", text).span(), "")
recount("COMPONENTS", -1)
text, count = re.subn(r"(- spare_12_nor2_1 )NOR2x2_ASAP7_75t_L", r"\1NOR2x1_ASAP7_75t_L", text)
if count != 1:
    sys.exit("spares_bad: spare_12_nor2_1 is not a NOR2x2_ASAP7_75t_L")

# TIES
# A gate input on a design net, and a gate output driving a net of its own
detach("spare_14_aoi22_0", "B1")
attach(design_nets[0], "spare_14_aoi22_0", "B1")
end = text.index("\nEND NETS")
replace(end, end, "\n    - spare_20_stray ( spare_20_xor2_0 Y ) + USE SIGNAL ;")
recount("NETS", 1)

# FLOPS
# D and SE on design nets
detach("spare_31_flop", "D")
attach(design_nets[1], "spare_31_flop", "D")
detach("spare_40_flop", "SE")
attach(design_nets[2], "spare_40_flop", "SE")

# spare_50_flop leaves its chain: the net on its QN is merged into the net on its SI, and the
# chain report loses it.
start, end = statement_of("spare_50_flop", "QN")
loads = [pair[2:-2].split() for pair in re.findall(r"\( \S+ \S+ \)", text[start:end].split("+", 1)[0])]
replace(start, end + 1, "")
recount("NETS", -1)
start, end = statement_of("spare_50_flop", "SI")
si_net = text[start:end].split()[1]
detach("spare_50_flop", "SI")
for inst, pin in loads:
    if inst != "spare_50_flop":
        attach(si_net, inst, pin)
chains = []
for line in open(chains_path):
    words = line.split(" ")
    if "spare_50_flop" in [word.strip() for word in words]:
        words = [word for word in words if word.strip() != "spare_50_flop"]
        words[2] = str(int(words[2]) - 1)
        line = " ".join(words)
        line = line if line.endswith("\n") else line + "\n"
    chains.append(line)

# CLK of spare_62_flop on the gated clock of the first clock gate
icg = re.search(r"^    - (\S+) ICG\S+ ", text, re.M)
if not icg:
    sys.exit("spares_bad: no clock gate in the DEF")
start, end = statement_of(icg.group(1), "GCLK")
gated = text[start:end].split()[1]
detach("spare_62_flop", "CLK")
attach(gated, "spare_62_flop", "CLK")

# DISTANCE
# The nand2 pairs of a block of nine band clusters, and every AXI spare flop, go to the far east
# end of the band.
east = max(points, key=lambda name: points[name][0])
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
x, y = (round(value * dbu) for value in points[east])
block = ("spare_07", "spare_08", "spare_09", "spare_25", "spare_26", "spare_27", "spare_43", "spare_44", "spare_45")
move([f"{cluster}_nand2_{index}" for cluster in block for index in (0, 1)] + axi, x, y)

os.makedirs(folder, exist_ok=True)
open(os.path.join(folder, "bad.def"), "w").write(text)
open(os.path.join(folder, "chains.txt"), "w").writelines(chains)
