#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

RULES = ("present", "ties", "flops", "distance", "port distance")
CHANGE_RULES = ("used", "moves", "new nets")
KINDS = ("inv", "buf", "nand2", "nor2", "aoi22", "oai22", "and4", "xor2", "bufx4", "flop")
LIBRARIES = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")
FILL = ("TAPCELL", "FILLER", "DECAP")
CLOCKS = {"flop": "clk", "axi_flop": "axi_aclk"}
LISTED = 10        # faults printed per rule
STAGES = 200       # deepest buffer tree followed
TILE = 10000       # grid of the nearest-spare search, dbu

faults = defaultdict(list)
notes = defaultdict(list)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def kind(cell, cluster):
    return re.sub(r"_\d+$", "", cell[len(cluster) + 1:])


# INPUTS

def read_text(path):
    try:
        return open(path).read(), None
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"


def read_library(paths):
    masters = {}
    for path in paths:
        text, error = read_text(path)
        if error:
            return None, error
        name = pin = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words == ["END", pin]:
                pin = None
            elif words == ["END", name]:
                name = None
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif not pin and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif not pin and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters, None


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        return None
    return text[text.find("\n", start + 1):end]


def read_def(path):
    text, error = read_text(path)
    if error:
        return None, error
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    parts = {name: section(text, name) for name in ("COMPONENTS", "PINS", "NETS")}
    missing = [name for name, body in parts.items() if body is None]
    if not units or missing:
        return None, f"{path} has no {' or '.join(missing or ['UNITS'])} section"
    if not text.rstrip().endswith("END DESIGN"):
        return None, f"{path} ends before END DESIGN"
    design = {"dbu": int(units.group(1)), "components": {}, "ports": {}, "nets": {}, "pin_net": {},
              "touches": defaultdict(list), "unparsed": []}

    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in parts["COMPONENTS"].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            design["unparsed"].append(" ".join(words[:3]))
            continue
        match = placement.search(statement)
        x, y, orient = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else (None, None, None)
        design["components"][unescape(words[1])] = (words[2], x, y, orient)

    for statement in parts["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if match:
            design["ports"][unescape(match.group(1))] = direction.group(1) if direction else None

    # Only the connections are read, and the routed wiring after the first '+' is skipped.
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in parts["NETS"].split(";"):
        head = statement.split("+", 1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            if head.strip():
                design["unparsed"].append(head.strip()[:40])
            continue
        net = unescape(match.group(1))
        pins = [(unescape(inst), unescape(pin)) for inst, pin in connection.findall(head[match.end():])]
        design["nets"][net] = pins
        for inst, pin in pins:
            design["pin_net"][(inst, pin)] = net
            if inst.startswith("spare_"):
                design["touches"][inst].append((pin, net))
    return design, None


def read_plan(path):
    text, error = read_text(path)
    if error:
        return None, [error]
    clusters = {}
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] != "cluster" or len(words) < 6:
                raise ValueError
            name, region = words[1], words[2]
            point = (float(words[3]), float(words[4]))
            cells = dict(word.split(":") for word in words[5:])
            if any(not cell.startswith(name + "_") for cell in cells):
                raise ValueError
        except ValueError:
            problems.append(f"line {number} of {path} is not understood")
            continue
        clusters[name] = {"region": region, "point": point, "cells": cells}
    if not clusters and not problems:
        problems.append(f"{path} plans no cluster")
    return clusters, problems


def read_chains(path):
    text, error = read_text(path)
    if error:
        return None, [error]
    chains = {}
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        words = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        if not words:
            continue
        if words[0] != "chain" or len(words) < 3 or not words[1].isdigit() or not words[2].isdigit():
            problems.append(f"line {number} of {path} is not understood")
            continue
        flops = [unescape(word) for word in words[3:]]
        if len(flops) != int(words[2]):
            problems.append(f"chain {words[1]} of {path} lists {len(flops)} flops, its count says {words[2]}")
        chains[int(words[1])] = flops
    if not chains and not problems:
        problems.append(f"{path} lists no chain")
    return chains, problems


# A change's list of the spares it takes and the design pins it moves, written before the layout.
def read_used(path):
    text, error = read_text(path)
    if error:
        return None, None, [error]
    uses = {}
    moves = {}
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        words = [unescape(word) for word in line.split("#", 1)[0].split()]
        if not words:
            continue
        if words[0] == "use" and len(words) >= 4:
            pins = {}
            for word in words[3:]:
                pin, _, net = word.partition("=")
                if not pin or not net or "=" in net or pin in pins:
                    break
                pins[pin] = net
            else:
                if words[1] in uses:
                    problems.append(f"line {number} of {path} uses {words[1]} a second time")
                else:
                    uses[words[1]] = pins
                continue
        elif words[0] == "move" and len(words) == 5 and words[3] != words[4]:
            if (words[1], words[2]) in moves:
                problems.append(f"line {number} of {path} moves {words[1]} {words[2]} a second time")
            else:
                moves[(words[1], words[2])] = (words[3], words[4])
            continue
        problems.append(f"line {number} of {path} is not understood")
    if not uses and not problems:
        problems.append(f"{path} uses no spare")
    return uses, moves, problems


# Cells that a change leaves beyond the distance limit, each with its distance to the nearest free
# spare of its kind.
def read_exceptions(path):
    text, error = read_text(path)
    if error:
        return None, [error]
    listed = defaultdict(dict)
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            flavour, cell, figure = words[0], unescape(words[1]), float(words[2])
            if len(words) != 3 or flavour not in KINDS or figure <= 0:
                raise ValueError
        except (ValueError, IndexError):
            problems.append(f"line {number} of {path} is not understood")
            continue
        if cell in listed[flavour]:
            problems.append(f"line {number} of {path} lists {flavour} {cell} a second time")
        listed[flavour][cell] = figure
    if not listed and not problems:
        problems.append(f"{path} lists no exception")
    return listed, problems


# NETLIST TRACES

class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library

    def master(self, inst):
        return self.design["components"].get(inst, ("",))[0]

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["ports"].get(pin))
        return self.library.get(self.master(inst), {"pins": {}})["pins"].get(pin)

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, []) if self.direction(inst, pin) == "OUTPUT"]

    def stage(self, inst):
        master = self.master(inst)
        if re.match(r"(BUF|HB)", master):
            return 0
        if re.match(r"(INV|CKINV)", master):
            return 1
        return None

    # Up from a net through buffers and inverters to the first other driver or a port. Returns
    # the driver as (instance, pin), the count of inverters passed and a fault, if any.
    def source(self, net):
        inverted = 0
        for _ in range(STAGES):
            found = self.drivers(net)
            if len(found) != 1:
                return None, inverted, f"net {net} has {len(found)} drivers"
            inst, pin = found[0]
            step = None if inst == "PIN" else self.stage(inst)
            if step is None:
                return found[0], inverted, None
            inverted += step
            net = self.design["pin_net"].get((inst, "A"))
            if net is None:
                return None, inverted, f"input A of {inst} is open"
        return None, inverted, f"no source within {STAGES} stages"

    # Down from a net through buffers and inverters to every scan input and scan_out gate.
    def scan_loads(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN":
                    continue
                if pin == "SI" or (pin == "A" and inst.startswith("scan_out_gate_")):
                    found.append((inst, pin, inverted))
                elif pin == "A" and self.stage(inst) is not None:
                    output = self.design["pin_net"].get((inst, "Y"))
                    if output:
                        pending.append((output, inverted + self.stage(inst)))
        return found


# RULES

def check_present(clusters, design):
    count = good = 0
    for cluster, plan in clusters.items():
        for cell, master in plan["cells"].items():
            count += 1
            placed = design["components"].get(cell)
            if placed is None:
                faults["present"].append(f"{cell} is missing")
            elif placed[0] != master:
                faults["present"].append(f"{cell} is {placed[0]}, not {master}")
            elif placed[1] is None:
                faults["present"].append(f"{cell} is not placed")
            else:
                good += 1
    notes["present"].append(f"{good} of {count} planned spares placed with their planned master")


def check_ties(clusters, design, library, netlist, used):
    good = 0
    tied = 0
    for cluster, plan in clusters.items():
        before = len(faults["ties"])
        tie_cell = cluster + "_tie"
        tie_net = cluster + "_low"
        allowed = set()

        for cell in plan["cells"]:
            if kind(cell, cluster) in ("tie", "axi_flop", "flop"):
                continue
            master = design["components"].get(cell, (None,))[0]
            if master is None:
                continue
            pins = library.get(master, {"pins": {}})["pins"]
            # A used spare is held to the list instead, and inputs that the list leaves out
            # stay on the tie net.
            if cell in used:
                allowed.update((cell, pin) for pin, direction in pins.items() if direction == "INPUT")
                continue
            if not pins:
                faults["ties"].append(f"{cell}: no pins of {master} in the cell library")
            for pin, direction in sorted(pins.items()):
                net = design["pin_net"].get((cell, pin))
                if direction == "INPUT":
                    allowed.add((cell, pin))
                    if net != tie_net:
                        where = f"net {net}" if net else "no net"
                        faults["ties"].append(f"{cell} input {pin} is off {tie_net}, on {where}")
                    else:
                        tied += 1
                elif direction == "OUTPUT" and net is not None:
                    faults["ties"].append(f"{cell} output {pin} is on net {net}")
        for cell in plan["cells"]:
            if kind(cell, cluster) in ("flop", "axi_flop"):
                allowed.add((cell, "D"))

        if tie_net not in design["nets"]:
            faults["ties"].append(f"{cluster} has no net {tie_net}")
        else:
            drivers = netlist.drivers(tie_net)
            if drivers != [(tie_cell, "L")]:
                named = ", ".join(f"{inst} {pin}" for inst, pin in drivers) or "nothing"
                faults["ties"].append(f"{tie_net} is driven by {named}, not {tie_cell} L")
            for inst, pin in design["nets"][tie_net]:
                missing = inst not in design["components"] and inst in plan["cells"]
                if (inst, pin) not in allowed and (inst, pin) != (tie_cell, "L") and not missing:
                    faults["ties"].append(f"{tie_net} also reaches {inst} {pin}")
        for pin, net in design["touches"].get(tie_cell, []):
            if net != tie_net:
                faults["ties"].append(f"{tie_cell} {pin} is on net {net}")
        good += len(faults["ties"]) == before
    free = "free " if used else ""
    notes["ties"].append(f"{good} of {len(clusters)} clusters clean, {tied} {free}gate inputs on their tie nets")


# The chain's neighbours of a flop must be its neighbours in the netlist, through buffers and
# inverters in even count only.
def chain_fault(cell, flops, index, position, netlist):
    previous = (flops[position - 1], "QN") if position else (f"scan_in_gate_{index}", "Y")
    following = (flops[position + 1], "SI") if position + 1 < len(flops) else (f"scan_out_gate_{index}", "A")
    net = netlist.design["pin_net"].get((cell, "SI"))
    if net is None:
        return "SI is open"
    origin, inverted, problem = netlist.source(net)
    if problem:
        return f"SI: {problem}"
    if origin != previous:
        return f"SI comes from {' '.join(origin)}, not {' '.join(previous)}"
    if inverted % 2:
        return f"SI comes from {' '.join(previous)} through an odd number of inverters"

    net = netlist.design["pin_net"].get((cell, "QN"))
    if net is None:
        return "QN is open"
    ends = netlist.scan_loads(net)
    if len(ends) != 1:
        return f"QN reaches {len(ends)} scan inputs, not only {' '.join(following)}"
    if ends[0][:2] != following:
        return f"QN reaches {ends[0][0]} {ends[0][1]}, not {' '.join(following)}"
    if ends[0][2] % 2:
        return f"QN reaches {' '.join(following)} through an odd number of inverters"
    return None


def chain_places(chains):
    places = defaultdict(list)
    for index, flops in chains.items():
        for position, flop in enumerate(flops):
            places[flop].append((index, position))
    return places


def flop_faults(cell, cluster, flavour, chains, places, netlist, named=()):
    found = []
    pin_net = netlist.design["pin_net"]

    # data input
    net = pin_net.get((cell, "D"))
    if "D" not in named and net != cluster + "_low":
        found.append(f"{cell} D is off {cluster}_low, on {'net ' + net if net else 'no net'}")

    # scan enable
    # Repair buffers the scan_en tree with inverter pairs as well as buffers, so inverters
    # are accepted in even count.
    net = pin_net.get((cell, "SE"))
    if "SE" not in named and net is None:
        found.append(f"{cell} SE is off scan_en, on no net")
    elif "SE" not in named:
        origin, inverted, problem = netlist.source(net)
        if problem or origin != ("PIN", "scan_en") or inverted % 2:
            reason = problem or ("through an odd number of inverters" if origin == ("PIN", "scan_en")
                                 else f"driven from {' '.join(origin)}")
            found.append(f"{cell} SE is off scan_en, on net {net} {reason}")

    # chain
    if "SI" not in named and "QN" not in named:
        if not places[cell]:
            found.append(f"{cell} is in no scan chain")
        elif len(places[cell]) > 1:
            found.append(f"{cell} is in {len(places[cell])} places of the chain report")
        else:
            index, position = places[cell][0]
            problem = chain_fault(cell, chains[index], index, position, netlist)
            if problem:
                found.append(f"{cell} in chain {index}: {problem}")

    # clock
    net = pin_net.get((cell, "CLK"))
    if "CLK" not in named and net is None:
        found.append(f"{cell} CLK is off {CLOCKS[flavour]}, on no net")
    elif "CLK" not in named:
        origin, _, problem = netlist.source(net)
        if problem:
            found.append(f"{cell} CLK is off {CLOCKS[flavour]}, on net {net}: {problem}")
        elif origin[0] != "PIN" and netlist.master(origin[0]).startswith("ICG"):
            found.append(f"{cell} CLK is gated by {origin[0]}, on net {net}")
        elif origin != ("PIN", CLOCKS[flavour]):
            found.append(f"{cell} CLK is off {CLOCKS[flavour]}, on net {net} driven from {' '.join(origin)}")
    return found


def check_flops(clusters, design, chains, netlist, used):
    places = chain_places(chains)
    count = good = 0
    for cluster, plan in clusters.items():
        for cell in plan["cells"]:
            flavour = kind(cell, cluster)
            if flavour not in CLOCKS or cell not in design["components"] or cell in used:
                continue
            count += 1
            found = flop_faults(cell, cluster, flavour, chains, places, netlist)
            faults["flops"] += found
            good += not found
    free = "free " if used else ""
    notes["flops"].append(f"{good} of {count} {free}spare flops with D tied, SE on scan_en, once in the chains "
                          f"and CLK on an ungated leaf")


# A used spare has every named pin on its listed net and drives a load from a listed output. A gate's
# pins that the list leaves out stay as in the base, and so do a flop's clock, scan and QN pins.
def check_used(clusters, design, library, chains, netlist, uses):
    spare_names = {cell: cluster for cluster, plan in clusters.items() for cell in plan["cells"]}
    places = chain_places(chains)
    pin_net = design["pin_net"]
    good = 0
    for spare, listed in uses.items():
        before = len(faults["used"])
        cluster = spare_names.get(spare)
        placed = design["components"].get(spare)
        pins = library.get(placed[0], {"pins": {}})["pins"] if placed else {}
        flavour = kind(spare, cluster) if cluster else None
        if cluster is None:
            faults["used"].append(f"{spare} is not a planned spare")
        elif flavour == "tie":
            faults["used"].append(f"{spare} is a tie cell, not a spare gate or flop")
        elif placed is None:
            faults["used"].append(f"{spare} is missing")
        elif not pins:
            faults["used"].append(f"{spare}: no pins of {placed[0]} in the cell library")
        if len(faults["used"]) > before:
            continue

        for pin in sorted(set(listed) - set(pins)):
            faults["used"].append(f"{spare} has no pin {pin}")
        for pin, direction in sorted(pins.items()):
            net = pin_net.get((spare, pin))
            where = f"net {net}" if net else "no net"
            if pin in listed:
                if net != listed[pin]:
                    faults["used"].append(f"{spare} {pin} is on {where}, not {listed[pin]}")
                elif direction == "OUTPUT":
                    loads = [(inst, name) for inst, name in design["nets"][net]
                             if netlist.direction(inst, name) == "INPUT"]
                    drivers = netlist.drivers(net)
                    if not loads:
                        faults["used"].append(f"{spare} output {pin} drives nothing on {net}")
                    if drivers != [(spare, pin)]:
                        named = ", ".join(f"{inst} {name}" for inst, name in drivers)
                        faults["used"].append(f"{net} is driven by {named}, not only {spare} {pin}")
            elif flavour in CLOCKS:
                continue
            elif direction == "INPUT" and net != cluster + "_low":
                faults["used"].append(f"{spare} input {pin} is not listed and off {cluster}_low, on {where}")
            elif direction == "OUTPUT" and net is not None:
                faults["used"].append(f"{spare} output {pin} is not listed and on net {net}")
        if flavour in CLOCKS:
            faults["used"] += flop_faults(spare, cluster, flavour, chains, places, netlist, listed)
        good += len(faults["used"]) == before
    notes["used"].append(f"{good} of {len(uses)} listed spares wired as listed")


def check_moves(design, moves):
    before = len(faults["moves"])
    for (inst, pin), (old, new) in moves.items():
        net = design["pin_net"].get((inst, pin))
        if inst not in design["components"]:
            faults["moves"].append(f"{inst} is missing")
        elif (inst, pin) in design["nets"].get(old, []):
            faults["moves"].append(f"{inst} {pin} is still on {old}")
        elif (inst, pin) not in design["nets"].get(new, []):
            faults["moves"].append(f"{inst} {pin} is on {'net ' + net if net else 'no net'}, not {new}")
    good = len(moves) - (len(faults["moves"]) - before)
    notes["moves"].append(f"{good} of {len(moves)} listed pins moved")


# Nets named like the list's new nets (eco2_ for the second change) must hold exactly the pins
# that the list puts on them, because the change adds no cell that could explain another pin.
def check_new_nets(design, uses, moves):
    expected = defaultdict(set)
    for spare, listed in uses.items():
        for pin, net in listed.items():
            expected[net].add((spare, pin))
    for (inst, pin), (_, new) in moves.items():
        expected[new].add((inst, pin))
    new_net = re.compile(r"eco\d*_")
    prefixes = tuple(sorted({new_net.match(net).group(0) for net in expected if new_net.match(net)}))
    if not prefixes:
        notes["new nets"].append("the list names no new net")
        return

    found = sorted(net for net in design["nets"] if net.startswith(prefixes))
    good = 0
    for net in found:
        before = len(faults["new nets"])
        if net not in expected:
            faults["new nets"].append(f"net {net} is not in the list")
        for inst, pin in design["nets"][net]:
            if net in expected and (inst, pin) not in expected[net]:
                faults["new nets"].append(f"{net} also holds {inst} {pin}")
        good += len(faults["new nets"]) == before
    notes["new nets"].append(f"{good} of {len(found)} nets named {' or '.join(p + '*' for p in prefixes)} "
                             f"hold exactly their listed pins")


# Nearest spare to every cell, in database units. Cells are taken a grid tile at a time, against
# only the spares that can be nearest to some point of the tile.
def nearest(cells, spares):
    tiles = defaultdict(list)
    for index, (_, x, y) in enumerate(cells):
        tiles[(x // TILE, y // TILE)].append(index)
    found = [None] * len(cells)
    for (column, row), members in tiles.items():
        left, bottom = column * TILE, row * TILE
        right, top = left + TILE, bottom + TILE
        bound = min(max(abs(x - left), abs(x - right)) + max(abs(y - bottom), abs(y - top)) for _, x, y in spares)
        near = [spare for spare in spares
                if max(left - spare[1], 0, spare[1] - right) + max(bottom - spare[2], 0, spare[2] - top) <= bound]
        for index in members:
            _, x, y = cells[index]
            found[index] = min((abs(x - sx) + abs(y - sy), name) for name, sx, sy in near)
    return found


def centre(entry, library, dbu):
    master, x, y, orient = entry
    size = library.get(master, {}).get("size")
    if size is None or x is None:
        return None
    width, height = size if orient not in ("E", "W", "FE", "FW") else size[::-1]
    return x + round(width * dbu / 2), y + round(height * dbu / 2)


# The farthest cell from its nearest spare: distance, cell, spare and the count of cells beyond limit.
def farthest(cells, spares, limit):
    found = nearest(cells, spares)
    worst = max(range(len(cells)), key=lambda index: found[index][0])
    beyond = sum(1 for distance, _ in found if distance > limit)
    return found[worst][0], cells[worst][0], found[worst][1], beyond


# A listed cell may stay beyond the limit up to its own figure, and every other cell is held to
# the limit. Returns the listed cells beyond the limit and those now within it.
def judge_exceptions(flavour, cells, spares, limit, listed, dbu):
    unlisted = []
    used = []
    within = []
    for (cell, _, _), (distance, spare) in zip(cells, nearest(cells, spares)):
        figure = listed.get(cell)
        if figure is None:
            unlisted.append((distance, cell, spare))
        elif distance > figure:
            faults["distance"].append(f"{flavour} is {distance / dbu:.2f} um from {cell} (nearest {spare}), "
                                      f"over its listed {figure / dbu:.2f} um")
        elif distance > limit * dbu:
            used.append((distance, cell, spare, figure))
        else:
            within.append(cell)
    if not unlisted:
        return used, within

    distance, cell, spare = max(unlisted, key=lambda entry: entry[0])
    beyond = sum(1 for entry in unlisted if entry[0] > limit * dbu)
    other = "unlisted " if listed else ""
    if beyond:
        faults["distance"].append(f"{flavour} is {distance / dbu:.2f} um from {cell} (nearest {spare}), "
                                  f"{beyond} {other}{'cell' if beyond == 1 else 'cells'} beyond {limit:g} um")
    else:
        notes["distance"].append(f"{flavour} within {distance / dbu:.2f} um of every {other}cell, the farthest "
                                 f"{cell} (nearest {spare}), limit {limit:g} um")
    return used, within


def check_distances(clusters, design, library, limit, port_limit, used, exceptions=None):
    dbu = design["dbu"]
    spare_names = {cell: cluster for cluster, plan in clusters.items() for cell in plan["cells"]}
    spares = defaultdict(list)
    cells = []
    unsized = defaultdict(int)
    for name, entry in design["components"].items():
        point = centre(entry, library, dbu)
        if name in spare_names:
            if point and name not in used:
                spares[kind(name, spare_names[name])].append((name, *point))
        elif entry[0].startswith(FILL) or library.get(entry[0], {}).get("class") == "BLOCK":
            continue
        elif point is None:
            unsized[entry[0]] += 1
        else:
            cells.append((name, *point))
    for master, number in sorted(unsized.items()):
        for rule in ("distance", "port distance"):
            faults[rule].append(f"{number} cells of {master} without a size or a place")

    # core functions
    if used:
        notes["distance"].append(f"{len(used)} used spares left out as no longer available")
    if not cells:
        faults["distance"].append("no standard cell found")
    listed_used = []
    listed_within = []
    for flavour in KINDS:
        if not spares[flavour]:
            faults["distance"].append(f"no placed spare {flavour}")
        elif cells and exceptions is not None:
            listed = {cell: round(figure * dbu) for cell, figure in exceptions.get(flavour, {}).items()}
            used_here, within_here = judge_exceptions(flavour, cells, spares[flavour], limit, listed, dbu)
            listed_used += [(*entry, flavour) for entry in used_here]
            listed_within += within_here
        elif cells:
            distance, cell, spare, beyond = farthest(cells, spares[flavour], limit * dbu)
            if beyond:
                faults["distance"].append(f"{flavour} is {distance / dbu:.2f} um from {cell} (nearest {spare}), "
                                          f"{beyond} {'cell' if beyond == 1 else 'cells'} beyond {limit:g} um")
            else:
                notes["distance"].append(f"{flavour} within {distance / dbu:.2f} um of every cell, the farthest "
                                         f"{cell} (nearest {spare}), limit {limit:g} um")

    # listed exceptions
    if exceptions is not None:
        placed = {entry[0] for entry in cells}
        count = sum(len(listed) for listed in exceptions.values())
        for flavour, listed in sorted(exceptions.items()):
            for cell in sorted(set(listed) - placed):
                faults["distance"].append(f"listed {flavour} exception {cell} is not a placed cell")
        if listed_used:
            distance, cell, spare, figure, flavour = max(listed_used)
            notes["distance"].append(f"{len(listed_used)} of {count} listed exceptions used, the farthest {cell} "
                                     f"at {distance / dbu:.2f} um from {spare}, listed {figure / dbu:.2f} um")
        else:
            notes["distance"].append(f"none of {count} listed exceptions used")
        if listed_within:
            cells_within = "cell" if len(listed_within) == 1 else "cells"
            notes["distance"].append(f"{len(listed_within)} listed {cells_within} now within {limit:g} um, such as "
                                     f"{listed_within[0]}")

    # register port
    port = [entry for entry in cells if entry[0].startswith("u_axi_regs.")]
    if not port:
        faults["port distance"].append("no cell of u_axi_regs found")
    elif not spares["axi_flop"]:
        faults["port distance"].append("no placed spare axi_flop")
    else:
        distance, cell, spare, beyond = farthest(port, spares["axi_flop"], port_limit * dbu)
        if beyond:
            faults["port distance"].append(f"axi_flop is {distance / dbu:.2f} um from {cell} (nearest {spare}), "
                                           f"{beyond} of {len(port)} register port cells beyond {port_limit:g} um")
        else:
            notes["port distance"].append(f"axi_flop within {distance / dbu:.2f} um of every one of {len(port)} "
                                          f"register port cells, the farthest {cell} (nearest {spare}), "
                                          f"limit {port_limit:g} um")

    # legalization drift, for information
    drift = []
    for cluster, plan in clusters.items():
        px, py = (round(value * dbu) for value in plan["point"])
        for cell in plan["cells"]:
            point = centre(design["components"].get(cell, (None, None, None, None)), library, dbu)
            if point:
                drift.append((abs(point[0] - px) + abs(point[1] - py), cell))
    if drift:
        distance, cell = max(drift)
        notes["drift"].append(f"{cell} is {distance / dbu:.2f} um from its cluster's point, the farthest "
                              f"of {len(drift)} spares (for information)")


# MAIN

def main():
    arguments = sys.argv[1:]
    options = {"--used": None, "--exceptions": None}
    for option in options:
        if option in arguments[:-1]:
            at = arguments.index(option)
            options[option] = arguments[at + 1]
            del arguments[at:at + 2]
    used_path, exceptions_path = options.values()
    if len(arguments) != 5 or any(word.startswith("--") for word in arguments):
        sys.exit("usage: spares.py DEF PLAN CHAINS DISTANCE_UM AXI_DISTANCE_UM [--used SPARE_LIST] "
                 "[--exceptions DISTANCE_EXCEPTIONS]")
    def_path, plan_path, chains_path = arguments[:3]
    limit, port_limit = float(arguments[3]), float(arguments[4])
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    rules = RULES + (CHANGE_RULES if used_path else ())

    blocked = {}
    clusters, problems = read_plan(plan_path)
    for problem in problems:
        faults["present"].append(problem)
    if clusters is None or problems:
        for rule in rules[1:]:
            blocked[rule] = f"the plan {plan_path} is not read in full"
    chains, problems = read_chains(chains_path)
    for problem in problems:
        faults["flops"].append(problem)
    if chains is None:
        blocked["flops"] = "no chain report"
        if used_path:
            blocked["used"] = "no chain report"

    # The spares that a change takes are known only from its list, so every rule but present waits
    # for the whole list rather than judge a used spare as a free one.
    uses, moves = {}, {}
    if used_path:
        uses, moves, problems = read_used(used_path)
        for problem in problems:
            faults["used"].append(problem)
        if problems:
            for rule in rules[1:]:
                if rule != "used":
                    blocked.setdefault(rule, f"the list {used_path} is not read in full")

    # distance exceptions
    exceptions = None
    if exceptions_path:
        exceptions, problems = read_exceptions(exceptions_path)
        for problem in problems:
            faults["distance"].append(problem)
        if problems:
            blocked.setdefault("distance", f"the list {exceptions_path} is not read in full")
    library, error = read_library([os.path.join(platform, "lef", name) for name in LIBRARIES])
    if error:
        for rule in rules[1:]:
            blocked.setdefault(rule, error)
    design, error = read_def(def_path)
    if error:
        for rule in rules:
            blocked.setdefault(rule, error)
    elif design["unparsed"]:
        for rule in rules:
            blocked.setdefault(rule, f"{len(design['unparsed'])} statements of {def_path} not understood, "
                                     f"such as {design['unparsed'][0]}")

    if clusters and "present" not in blocked:
        check_present(clusters, design)
    netlist = Netlist(design, library)
    if "ties" not in blocked:
        check_ties(clusters, design, library, netlist, uses)
    if "flops" not in blocked:
        check_flops(clusters, design, chains, netlist, uses)
    if "distance" not in blocked:
        check_distances(clusters, design, library, limit, port_limit, uses, exceptions)
    if used_path and "used" not in blocked:
        check_used(clusters, design, library, chains, netlist, uses)
    if used_path and "moves" not in blocked:
        check_moves(design, moves)
    if used_path and "new nets" not in blocked:
        check_new_nets(design, uses, moves)
    for rule, reason in blocked.items():
        faults[rule].append(f"not evaluated, {reason}")

    # REPORT
    for rule in rules + ("drift",):
        for text in faults[rule][:LISTED]:
            print(f"FAIL {rule}: {text}")
        if len(faults[rule]) > LISTED:
            print(f"FAIL {rule}: {len(faults[rule]) - LISTED} more faults not listed")
        for text in notes[rule]:
            print(f"{rule}: {text}")
    total = sum(len(faults[rule]) for rule in rules)
    failed = [rule for rule in rules if faults[rule]]
    print(f"spares: {total} faults in {', '.join(failed)}" if total else "spares: every rule passes")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
