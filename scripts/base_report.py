#!/usr/bin/env python3
"""Spare islands and decoupling cells of the tape-out base, with the checks that they must pass."""

import argparse
import collections
import fnmatch
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import spare_islands  # noqa: E402
import unit_picture  # noqa: E402

VOLTAGE = 1.2
FREQUENCY = 115.2e6

# regions, the first that holds a cell's centre takes it
SRAM_EDGE = 30.0
BANK_REACH = 20.0
UNIT_REACH = 20.0
REGIONS = ["SRAM edges", "clock-gated banks", "correlators and acquisition", "rest of the core"]
REGION_UNITS = ("g_correlator", "u_acquisition")

CLOCK_GATES = re.compile(r"^sg13g2_slgcp_")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")

# informative: the reach of an island's _1 gates at the clock frequency
FIX_REACH = 100.0
RATIO_AIM = 9.0

SHOWN_FAILURES = 20

# a revision made with the spares is reported as a change of the base
REPORT = {"title": "base report"}


def fail(message):
    print(f"FAIL {REPORT['title']}: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    if not os.path.isfile(path):
        fail(f"no settings file {path}")
    text = open(path).read()
    return {name: value.strip("{}").split()
            for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text, re.M)}


def setting(settings, name, path):
    if name not in settings:
        fail(f"no {name} in {path}")
    return settings[name]


def read_pins(paths):
    """Signal pins of every macro with their direction."""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            pins[macro][pin] = direction
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    return pins


def read_connections(path):
    """Pins of every net in a DEF's NETS section, as (instance, pin) pairs."""
    nets = {}
    inside = False
    net = None
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name, _, line = stripped[2:].partition(" ")
                net = nets[name] = []
            if net is None:
                continue
            connections, plus, _ = line.partition("+")
            net.extend(pair for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections) if pair[0] != "PIN")
            if plus or ";" in line:
                net = None
    if not nets:
        fail(f"no nets read from {path}")
    return nets


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"no {path}")
    rows = []
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    if any(column not in header for column in columns):
        fail(f"{path} lacks one of the columns {', '.join(columns)}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {path}: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_change(path):
    """Nets that a change creates, and the net of each pin that it connects, by plain names."""
    if not os.path.isfile(path):
        fail(f"no change listing {path}")
    created = set()
    connected = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            words = fields[1].split() if len(fields) == 4 else []
            if len(fields) == 4 and fields[0] == "create" and len(words) == 1:
                created.add(plain(words[0]))
            elif len(fields) == 4 and fields[0] == "connect" and len(words) == 2 and fields[2]:
                connected[plain(words[0]), words[1]] = plain(fields[2])
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if not connected:
        fail(f"no connections in {path}")
    return created, connected


def read_power(path):
    if not os.path.isfile(path):
        return None
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[0].replace("\\", "")] = float(fields[-1])
    if not power:
        fail(f"no instances in {path}")
    return power


def switched(watts):
    return watts / (VOLTAGE ** 2 * FREQUENCY) * 1e12


def boxes_of(placed, sizes, units):
    """Outlines in database units, so that a cell that abuts an edge is not taken to cross it."""
    boxes = numpy.zeros((len(placed), 4), dtype=numpy.int64)
    for index, (_, master, x, y, orient) in enumerate(placed):
        width, height = (round(side * units) for side in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[index] = (x, y, x + width, y + height)
    return boxes


def distance_to_boxes(points, boxes):
    """Distance of each point to each box, points down the rows."""
    dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - points[:, None, 0], points[:, None, 0] - boxes[None, :, 2]), 0)
    dy = numpy.maximum(numpy.maximum(boxes[None, :, 1] - points[:, None, 1], points[:, None, 1] - boxes[None, :, 3]), 0)
    return numpy.hypot(dx, dy)


def within(points, boxes, reach):
    """True for each point that lies within reach of one of the boxes."""
    found = numpy.zeros(len(points), dtype=bool)
    if not len(boxes) or not len(points):
        return found
    grown = numpy.floor((boxes + [-reach, -reach, reach, reach]) / reach).astype(int)
    buckets = collections.defaultdict(list)
    for index, (i0, j0, i1, j1) in enumerate(grown):
        for i in range(i0, i1 + 1):
            for j in range(j0, j1 + 1):
                buckets[i, j].append(index)
    cells = numpy.floor(points / reach).astype(int)
    keys = cells[:, 0] * 1000003 + cells[:, 1]
    order = numpy.argsort(keys, kind="stable")
    starts = numpy.flatnonzero(numpy.r_[True, keys[order][1:] != keys[order][:-1]])
    for start, end in zip(starts, numpy.r_[starts[1:], len(order)]):
        members = order[start:end]
        near = buckets.get(tuple(cells[members[0]]))
        if near:
            found[members] = (distance_to_boxes(points[members], boxes[near]) <= reach).any(axis=1)
    return found


def overlaps(boxes, area):
    return (boxes[:, 0] < area[2]) & (area[0] < boxes[:, 2]) & (boxes[:, 1] < area[3]) & (area[1] < boxes[:, 3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start", required=True, help="final DEF of revision 1")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--islands", required=True)
    parser.add_argument("--listing", required=True, help="island listing of the placement stage")
    parser.add_argument("--capacitance", required=True)
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--base-settings", default="flow/base_settings.tcl")
    parser.add_argument("--base", help="final DEF of the tape-out base, which --change changes")
    parser.add_argument("--change", help="listing of a revision's change as pin connections")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    if bool(options.base) != bool(options.change):
        fail("--base and --change go together")
    if options.change:
        REPORT["title"] = "change report"

    flow = read_settings(options.settings)
    base = read_settings(options.base_settings)
    keepout_side = float(setting(flow, "keepout_side", options.settings)[0])
    macro_halo = float(setting(flow, "macro_halo", options.settings)[0])
    island_count = int(setting(base, "spare_islands", options.base_settings)[0])
    words = setting(base, "spare_mix", options.base_settings)
    mix = [(words[index], words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)]
    tie_master = setting(base, "spare_tie", options.base_settings)[0]
    gate_clock = setting(base, "spare_gate_clock", options.base_settings)[0]
    gate_output = setting(base, "spare_gate_output", options.base_settings)[0]
    flop_clock = setting(base, "spare_flop_clock", options.base_settings)[0]
    leaf_pattern = setting(base, "clock_leaf_pattern", options.base_settings)[0]
    tie_fanout = int(setting(base, "tie_fanout", options.base_settings)[0])
    island_reach = float(setting(base, "island_reach", options.base_settings)[0])
    decap_cells = setting(base, "decap_cells", options.base_settings)
    rehung = setting(base, "rehung_leaves", options.base_settings)
    rehung = dict(zip(rehung[0::2], rehung[1::2]))
    kinds = [kind for kind, _, _ in mix]
    kind_master = {kind: master for kind, master, _ in mix}
    kind_count = {kind: count for kind, _, count in mix}
    gate_kind = next((kind for kind, master, _ in mix if CLOCK_GATES.match(master)), None)

    plan = read_table(options.islands, ["island", "group", "x_um", "y_um"])
    listing = read_table(options.listing, ["island", "cell", "master", "x", "y"])
    capacitance = {(row["cell"], row["corner"]): float(row["capacitance_ff"])
                   for row in read_table(options.capacitance, ["cell", "corner", "capacitance_ff"])}
    for cell in decap_cells:
        for corner in ("slow", "typical"):
            if (cell, corner) not in capacitance:
                fail(f"no {corner} capacitance of {cell} in {options.capacitance}")
    power = read_power(options.power)

    for path in options.lef:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
    sizes, classes, sites = unit_picture.read_lefs(options.lef)
    pins = read_pins(options.lef)
    units, _, rows, placed, _ = unit_picture.read_def(options.layout)
    nets = read_connections(options.layout)
    _, _, _, start_placed, _ = unit_picture.read_def(options.start)
    start_nets = read_connections(options.start)
    created, changed = read_change(options.change) if options.change else (set(), {})
    if options.change:
        base_units, _, _, base_placed, _ = unit_picture.read_def(options.base)
        base_nets = read_connections(options.base)
        if base_units != units:
            fail(f"{options.base} and {options.layout} have different units")
    unknown = sorted({master for _, master, _, _, _ in placed if master not in sizes})
    if unknown:
        fail(f"no LEF macro for {', '.join(unknown[:5])}")
    flop_kind = next((kind for kind, master, _ in mix if flop_clock in pins[master] and kind != gate_kind), None)
    if gate_kind is None or flop_kind is None:
        fail(f"no clock gate or flop in spare_mix of {options.base_settings}")

    # cells and nets
    index_of = {name: index for index, (name, _, _, _, _) in enumerate(placed)}
    master_of = {name: master for name, master, _, _, _ in placed}
    outlines = boxes_of(placed, sizes, units)
    boxes = outlines / units
    centres = numpy.column_stack(((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2))
    kind_of = [unit_picture.classify(master, classes) for _, master, _, _, _ in placed]
    net_of = {}
    driver = {}
    for net, members in nets.items():
        for instance, pin in members:
            net_of[instance, pin] = net
            if pins.get(master_of.get(instance), {}).get(pin) == "OUTPUT":
                driver[net] = (instance, pin)

    if not rows:
        fail(f"no rows in {options.layout}")
    if any(row[0] not in sites for row in rows):
        fail("row site missing from the LEFs")
    core = (min(row[1] for row in rows), min(row[2] for row in rows), max(row[1] + row[3] * row[5] for row in rows),
            max(row[2] + round(sites[row[0]][1] * units) for row in rows))
    side = round(keepout_side * units)
    keepout = (core[2] - side, core[3] - side, core[2], core[3])
    srams = [(name, index) for index, (name, *_rest) in enumerate(placed) if kind_of[index] == "sram"]
    if not srams:
        fail(f"no SRAMs in {options.layout}")

    # spares, ties and decap by name
    spare_name = re.compile(r"spare_(\d+)_(" + "|".join(map(re.escape, kinds)) + r")_(\d+)")
    tie_name = re.compile(r"spare_(\d+)_tie_(\d+)")
    decap_name = re.compile(r"decap_\d+")
    islands = {row["island"]: row for row in plan}
    spares = collections.defaultdict(list)
    ties = collections.defaultdict(list)
    decaps = []
    stray = []
    for name, master, _, _, _ in placed:
        found = spare_name.fullmatch(name)
        if found:
            spares[found.group(1)].append((name, found.group(2), int(found.group(3)), master))
            continue
        found = tie_name.fullmatch(name)
        if found:
            ties[found.group(1)].append((name, int(found.group(2)), master))
            continue
        if decap_name.fullmatch(name):
            decaps.append(name)
        elif name.startswith("spare_"):
            stray.append(name)
    spare_cells = {name for members in spares.values() for name, _, _, _ in members}
    tie_cells = {name for members in ties.values() for name, _, _ in members}
    island_cells = spare_cells | tie_cells
    island_of = {name: name.split("_")[1] for name in island_cells}

    failures = collections.OrderedDict()
    passes = collections.OrderedDict()

    def check(name, problems, summary):
        if problems:
            failures[name] = problems
        else:
            passes[name] = summary

    # revision 1 kept
    start = {name: (master, x, y, orient) for name, master, x, y, orient in start_placed
             if not master.startswith("sg13g2_fill_")}
    problems = []
    for name, master, x, y, orient in placed:
        if master.startswith("sg13g2_fill_"):
            continue
        if name in start:
            if start[name] != (master, x, y, orient):
                problems.append(f"{name} of revision 1 is {master} at ({x / units:.2f}, {y / units:.2f}) {orient}, "
                                f"was {start[name][0]} at ({start[name][1] / units:.2f}, {start[name][2] / units:.2f}) "
                                f"{start[name][3]}")
        elif name not in island_cells and not decap_name.fullmatch(name):
            problems.append(f"{name} ({master}) is new and neither a spare, a tie nor a decap")
    problems += [f"{name} of revision 1 is missing" for name in start if name not in index_of]
    start_net_of = {pair: net for net, members in start_nets.items() for pair in members}
    for pair, net in start_net_of.items():
        if pair[0] not in start or pair[0] not in index_of:
            continue
        now = net_of.get(pair)
        expected = rehung.get(pair[0], net) if pins[master_of[pair[0]]].get(pair[1]) == "INPUT" else net
        expected = changed.get((plain(pair[0]), pair[1]), expected)
        if now is None or plain(now) != plain(expected):
            problems.append(f"{pair[0]} {pair[1]} is on {now}, was on {net}")
    problems += [f"{instance} {pin} of revision 1 was open and is on {net}" for (instance, pin), net in net_of.items()
                 if instance in start and (instance, pin) not in start_net_of and (plain(instance), pin) not in changed]
    for name, net in rehung.items():
        if name not in index_of or net not in nets or not any(member[0] == name for member in nets[net]):
            problems.append(f"leaf {name} does not take its clock from {net}")
    check("revision 1", problems, f"{len(start)} cells of revision 1 in place with their masters and nets, "
          + ", ".join(f"{name} moved to {net}" for name, net in rehung.items()))

    # names and mix
    problems = [f"{name} is named as a spare of no kind in the plan" for name in stray]
    problems += [f"island {island} has spares but is not in {options.islands}"
                 for island in sorted(set(spares) | set(ties)) if island not in islands]
    if len(islands) != island_count:
        problems.append(f"{len(islands)} islands in {options.islands}, spare_islands is {island_count}")
    tied_inputs = sum(count * len([pin for pin, direction in pins[master].items()
                                   if direction == "INPUT" and not (kind == gate_kind and pin == gate_clock)
                                   and not (kind == flop_kind and pin == flop_clock)])
                      for kind, master, count in mix)
    tie_count = math.ceil(tied_inputs / tie_fanout)
    mix_problems = []
    for island in sorted(islands):
        members = spares.get(island, [])
        for kind in kinds:
            found = sorted((number, master) for _, member_kind, number, master in members if member_kind == kind)
            if [number for number, _ in found] != list(range(kind_count[kind])):
                numbers = " ".join(str(number) for number, _ in found) or "none"
                mix_problems.append(f"island {island} has {kind} {numbers}, the plan {kind_count[kind]}")
            for number, master in found:
                if master != kind_master[kind]:
                    mix_problems.append(f"spare_{island}_{kind}_{number} is {master}, not {kind_master[kind]}")
        found = sorted(ties.get(island, []), key=lambda tie: tie[1])
        if [number for _, number, _ in found] != list(range(tie_count)):
            mix_problems.append(f"island {island} has {len(found)} tie cells, the plan {tie_count}")
        mix_problems += [f"{name} is {master}, not {tie_master}" for name, _, master in found if master != tie_master]
        for name, number, _ in found:
            net = net_of.get((name, "L_LO"))
            if net is not None and net != f"spare_{island}_low_{number}":
                problems.append(f"tie net {net} of {name} is not named spare_{island}_low_{number}")
        gate = f"spare_{island}_{gate_kind}_0"
        net = net_of.get((gate, gate_output))
        if net is not None and net != f"spare_{island}_clock":
            problems.append(f"clock net {net} of {gate} is not named spare_{island}_clock")
    check("names", problems, "spares, ties and their nets named as the plan gives")
    check("mix", mix_problems, f"{len(islands)} islands of " + ", ".join(f"{count} {kind}" for kind, _, count in mix)
          + f" and {tie_count} {tie_master} for {tied_inputs} tied inputs")

    # inputs, outputs, ties and clocks
    inputs = []
    outputs = []
    tie_problems = []
    clock_problems = []
    pin_count = 0
    leaves = {}
    for island in sorted(spares):
        tie_nets = {net_of.get((name, "L_LO")) for name, _, _ in ties[island]} - {None}
        for name, kind, _, master in spares[island]:
            for pin, direction in sorted(pins[master].items()):
                net = net_of.get((name, pin))
                # the change's own pins are checked against its listing
                if (name, pin) in changed:
                    continue
                if direction == "INPUT":
                    pin_count += 1
                    if net is None:
                        inputs.append(f"{name} {pin} is not connected")
                    elif kind == gate_kind and pin == gate_clock:
                        source = driver.get(net, ("none", ""))[0]
                        if not fnmatch.fnmatchcase(source, leaf_pattern):
                            clock_problems.append(f"{name} {pin} is on {net}, driven by {source}, not a leaf of the "
                                                  f"core clock tree ({leaf_pattern})")
                        else:
                            leaves[island] = net
                    elif kind == flop_kind and pin == flop_clock:
                        if net != f"spare_{island}_clock":
                            clock_problems.append(f"{name} {pin} is on {net}, not spare_{island}_clock")
                    elif net not in tie_nets:
                        source = driver.get(net, ("none", ""))[0]
                        inputs.append(f"{name} {pin} is on {net}, driven by {source}, not a tie cell of island "
                                      f"{island}")
                elif kind == gate_kind and pin == gate_output:
                    loads = sorted(member for member in nets.get(net, []) if member != (name, pin))
                    flops = sorted((spare[0], flop_clock) for spare in spares[island]
                                   if spare[1] == flop_kind and (spare[0], flop_clock) not in changed)
                    if net is None and flops or net is not None and loads != flops:
                        found = " ".join(f"{instance} {load}" for instance, load in loads) or "nothing"
                        clock_problems.append(f"{name} {pin} drives {found}, not the island's flops")
                elif net is not None:
                    outputs.append(f"{name} {pin} drives {net}")
    for island in sorted(ties):
        for name, _, _ in ties[island]:
            net = net_of.get((name, "L_LO"))
            if net is None:
                tie_problems.append(f"{name} drives no net")
                continue
            loads = [member for member in nets[net] if member != (name, "L_LO")]
            if len(loads) > tie_fanout:
                tie_problems.append(f"{net} of {name} has {len(loads)} loads, more than {tie_fanout}")
            others = [f"{instance} {pin}" for instance, pin in loads
                      if (instance not in spare_cells or island_of[instance] != island)
                      and changed.get((plain(instance), pin)) != plain(net)]
            if others:
                tie_problems.append(f"{net} of {name} reaches {' '.join(others[:4])}, not spares of island {island}")
            taken = [member for member in base_nets.get(net, []) if member != (name, "L_LO")] if changed else []
            if not loads and not (taken and all((plain(instance), pin) in changed for instance, pin in taken)):
                tie_problems.append(f"{net} of {name} has no load")
    leaf_loads = {}
    for island, net in leaves.items():
        leaf_loads[net] = len(nets[net]) - 1
        if leaf_loads[net] > tie_fanout:
            clock_problems.append(f"leaf {net} of island {island} has {leaf_loads[net]} loads, more than {tie_fanout}")
    tie_loads = [len(nets[net_of[(name, "L_LO")]]) - 1 for members in ties.values() for name, _, _ in members
                 if (name, "L_LO") in net_of]
    change_note = ", but the pins that the change connects" if changed else ""
    check("inputs", inputs, f"{pin_count} input pins of {len(spare_cells)} spares connected, each tied input to a tie "
          f"net of its island" + change_note)
    check("outputs", outputs, f"every output of a spare open but the clock gates' {gate_output}" + change_note)
    check("ties", tie_problems, f"{len(tie_cells)} tie nets with {min(tie_loads, default=0)} to "
          f"{max(tie_loads, default=0)} loads, only spares of their island" + change_note)
    check("clocks", clock_problems, f"{len(leaves)} clock gates on leaves of the core clock tree with at most "
          f"{max(leaf_loads.values(), default=0)} loads, each island's flops on its spare_II_clock")

    # places
    reach_problems = []
    distance = {}
    for island in sorted(set(spares) | set(ties)):
        if island not in islands:
            continue
        cx, cy = float(islands[island]["x_um"]), float(islands[island]["y_um"])
        for name in [spare[0] for spare in spares[island]] + [tie[0] for tie in ties[island]]:
            x, y = centres[index_of[name]]
            distance[name] = abs(x - cx) + abs(y - cy)
            if distance[name] > island_reach:
                reach_problems.append(f"{name} is {distance[name]:.2f} um from the centre of island {island}, "
                                      f"more than {island_reach:g} um")
    check("reach", reach_problems, f"every spare and tie within {island_reach:g} um (Manhattan) of its island's centre")

    new = [index for index, (name, master, _, _, _) in enumerate(placed)
           if name not in start and not master.startswith("sg13g2_fill_")]
    new_boxes = outlines[new]
    place_problems = []
    outside = ((new_boxes[:, 0] < core[0]) | (new_boxes[:, 1] < core[1])
               | (new_boxes[:, 2] > core[2]) | (new_boxes[:, 3] > core[3]))
    place_problems += [f"{placed[new[index]][0]} lies outside the core" for index in numpy.flatnonzero(outside)]
    kept_out = overlaps(new_boxes, keepout)
    place_problems += [f"{placed[new[index]][0]} lies in the kept-out corner" for index in numpy.flatnonzero(kept_out)]
    halo = round(macro_halo * units)
    for sram, sram_index in srams:
        grown = outlines[sram_index] + [-halo, -halo, halo, halo]
        place_problems += [f"{placed[new[index]][0]} lies within the halo of {sram}"
                           for index in numpy.flatnonzero(overlaps(new_boxes, grown))]
    check("placement", place_problems, f"{len(new)} new cells inside the core, clear of the kept-out corner and of "
          f"{len(srams)} SRAMs grown by {macro_halo:g} um")

    decap_problems = [f"{name} is {master_of[name]}, not a decap cell" for name in decaps
                      if master_of[name] not in decap_cells]
    decap_problems += [f"{name} is {master} but not named decap_N" for name, master, _, _, _ in placed
                       if master in decap_cells and not decap_name.fullmatch(name)]
    check("decap", decap_problems, f"{len(decaps)} decap cells, each " + " or ".join(decap_cells))

    listing_problems = []
    for row in listing:
        if row["master"] == "leaf":
            if leaves.get(row["island"]) != row["cell"]:
                listing_problems.append(f"island {row['island']} lists leaf {row['cell']}, the layout "
                                        f"{leaves.get(row['island'])}")
        elif row["cell"] not in index_of:
            listing_problems.append(f"{row['cell']} of the listing is not in the layout")
        else:
            _, master, x, y, _ = placed[index_of[row["cell"]]]
            shift = max(abs(x / units - float(row["x"])), abs(y / units - float(row["y"])))
            if master != row["master"] or shift > 0.005:
                listing_problems.append(f"{row['cell']} is {master} at ({x / units:.2f}, {y / units:.2f}), the listing "
                                        f"{row['master']} at ({row['x']}, {row['y']})")
    listed = {row["cell"] for row in listing}
    listing_problems += [f"{name} is not in the listing" for name in sorted(island_cells) if name not in listed]
    check("listing", listing_problems, f"the placement stage's listing agrees with the layout ({len(listing)} lines)")

    # a change of the base
    used = sorted({cell for cell, _ in changed if cell in spare_cells})
    if changed:
        now_net_of = {(plain(instance), pin): plain(net) for (instance, pin), net in net_of.items()}
        base_net_of = {(plain(instance), pin): plain(net) for net, members in base_nets.items()
                       for instance, pin in members}
        base_cells = {plain(name): (master, x, y, orient) for name, master, x, y, orient in base_placed}
        now_cells = {plain(name): (master, x, y, orient) for name, master, x, y, orient in placed}

        def where(cell):
            master, x, y, orient = cell
            return f"{master} at ({x / units:.2f}, {y / units:.2f}) {orient}"

        problems = [f"{name} of the base is missing" for name in base_cells if name not in now_cells]
        problems += [f"{name} ({now_cells[name][0]}) is not in the base" for name in now_cells if name not in base_cells]
        problems += [f"{name} is {where(now_cells[name])}, in the base {where(cell)}" for name, cell in base_cells.items()
                     if name in now_cells and now_cells[name] != cell]
        problems += [f"{instance} {pin} is on {now_net_of.get((instance, pin)) or 'no net'}, in the base on {net}"
                     for (instance, pin), net in base_net_of.items()
                     if (instance, pin) not in changed and now_net_of.get((instance, pin)) != net]
        problems += [f"{instance} {pin} is on {net}, open in the base" for (instance, pin), net in now_net_of.items()
                     if (instance, pin) not in changed and (instance, pin) not in base_net_of]
        fillers = sum(master.startswith("sg13g2_fill") for master, _, _, _ in base_cells.values())
        base_decaps = sum(master in decap_cells for master, _, _, _ in base_cells.values())
        check("base", problems, f"{len(base_cells)} cells of the base in place with their masters, {base_decaps} decap "
              f"and {fillers} filler among them, every pin on its net of the base but the {len(changed)} that the "
              f"change connects")

        problems = [f"net {net} of the change is not in the layout" for net in sorted(created)
                    if net not in {plain(name) for name in nets}]
        problems += [f"{cell} {pin} is on {now_net_of.get((cell, pin)) or 'no net'} in the layout, the change gives {net}"
                     for (cell, pin), net in changed.items() if now_net_of.get((cell, pin)) != net]
        problems += [f"{cell} of the change is not in the layout" for cell in sorted({cell for cell, _ in changed})
                     if cell not in now_cells]
        check("change", problems, f"{len(changed)} pins on the nets that the change gives, {len(created)} nets made")

        problems = []
        for name in sorted(spare_cells):
            # a pin taken off its net is an input or base problem, not a use
            moved = [(pin, now_net_of[name, pin]) for pin in sorted(pins[master_of[name]])
                     if (name, pin) in now_net_of and now_net_of[name, pin] != base_net_of.get((name, pin))]
            if moved and name not in used:
                problems.append(f"{name} is connected in the layout ("
                                + ", ".join(f"{pin} on {net}" for pin, net in moved) + "), but the change lists it as unused")
            elif name in used and not moved:
                problems.append(f"{name} is listed as used, but its pins are as in the base")
        problems += [f"{cell} of the change is named as a spare, but is none" for cell in sorted({cell for cell, _ in changed})
                     if cell.startswith("spare_") and cell not in spare_cells]
        check("used", problems, f"{len(used)} spares used, the others with their pins as in the base")

    # unit labels of revision 1's cells, for the regions and the coverage
    cells = [(name, master, kind_of[index]) for index, (name, master, _, _, _) in enumerate(placed)]
    label, _ = unit_picture.assign_units(cells, [[instance for instance, _ in members] for members in nets.values()])
    in_start = numpy.array([name in start for name, _, _, _, _ in placed])
    logic = numpy.array([kind == "logic" for kind in kind_of]) & in_start

    # regions
    sram_boxes = boxes[[index for _, index in srams]]
    gated = set()
    gates = [name for name, master, _, _, _ in placed if CLOCK_GATES.match(master) and name in start]
    for gate in gates:
        todo = [net_of.get((gate, "GCLK"))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                master = master_of[instance]
                if pins[master].get(pin) != "INPUT":
                    continue
                if CLOCK_PASS.match(master):
                    todo += [net_of.get((instance, output)) for output, direction in pins[master].items()
                             if direction == "OUTPUT"]
                elif pin == "CLK" and not CLOCK_GATES.match(master):
                    gated.add(instance)
    region = numpy.full(len(placed), len(REGIONS) - 1)
    free = numpy.ones(len(placed), dtype=bool)
    tests = [
        lambda: (distance_to_boxes(centres, sram_boxes) <= SRAM_EDGE).any(axis=1),
        lambda: within(centres, boxes[sorted(index_of[name] for name in gated)], BANK_REACH),
        lambda: within(centres, boxes[[index for index, (name, *_rest) in enumerate(placed)
                                       if label.get(name) in REGION_UNITS and in_start[index]]], UNIT_REACH),
    ]
    for number, test in enumerate(tests):
        taken = test() & free
        region[taken] = number
        free &= ~taken

    # A missing table fails the power check alone, so that the other checks still run.
    names = [name for name, _, _, _, _ in placed]
    if power is None:
        check("power", [f"no per-instance power table {options.power}; sign-off must run on the layout first"], "")
        power = {}
    else:
        unpowered = [name for name, found in zip(names, logic) if found and name.replace("\\", "") not in power]
        check("power", [f"{name} has no power in {options.power}" for name in unpowered],
              f"{int(logic.sum())} logic cells of revision 1 found in the power table")
    watts = numpy.array([power.get(name.replace("\\", ""), 0.0) for name in names])
    is_decap = numpy.array([master in decap_cells for _, master, _, _, _ in placed])
    decap_masters = numpy.array([master for _, master, _, _, _ in placed])
    slow = numpy.array([capacitance.get((master, "slow"), 0.0) for master in decap_masters]) / 1000 * is_decap
    typical = numpy.array([capacitance.get((master, "typical"), 0.0) for master in decap_masters]) / 1000 * is_decap
    sram_mask = numpy.array([kind == "sram" for kind in kind_of])

    # coverage of the grouped units by the islands
    group_of = {unit: group for group, members in spare_islands.GROUPS for unit in members}
    island_names = sorted(islands)
    island_points = numpy.array([(float(islands[island]["x_um"]), float(islands[island]["y_um"]))
                                 for island in island_names])
    coverage = []
    for group, _ in spare_islands.GROUPS:
        members = numpy.array([index for index, name in enumerate(names)
                               if logic[index] and group_of.get(label.get(name)) == group], dtype=int)
        if not len(members):
            coverage.append((group, 0, 0.0, "", "", 0))
            continue
        manhattan = numpy.abs(centres[members, None, :] - island_points[None, :, :]).sum(axis=2)
        nearest = manhattan.min(axis=1)
        far = int(nearest.argmax())
        coverage.append((group, len(members), float(nearest[far]), names[members[far]],
                         island_names[int(manhattan[far].argmin())], int((nearest > FIX_REACH).sum())))

    # report
    lines = [f"spare and decoupling cells of {options.layout}", f"revision 1: {options.start}"]
    if changed:
        lines += [f"base: {options.base}", f"change: {options.change}"]
    lines += [f"power: {options.power}", ""]
    lines.append(f"core ({core[0] / units:.2f}, {core[1] / units:.2f}) to ({core[2] / units:.2f}, "
                 f"{core[3] / units:.2f}), kept-out corner from ({keepout[0] / units:.2f}, {keepout[1] / units:.2f})")
    lines += ["", "1. islands (um; reach is the largest Manhattan distance of a cell's centre from the island's "
              "centre)", ""]
    short = {kind: kind.replace("clock_gate", "gate") for kind in kinds}
    lines.append(f"{'island':6s} {'group':24s} {'centre':>18s} {'cells box':>35s} "
                 + " ".join(f"{short[kind]:>5s}" for kind in kinds)
                 + f" {'tie':>4s}  {'leaf':24s} {'loads':>5s} {'reach':>7s}")
    for island in sorted(set(islands) | set(spares) | set(ties)):
        row = islands.get(island, {"group": "?", "x_um": "nan", "y_um": "nan"})
        members = [spare[0] for spare in spares[island]] + [tie[0] for tie in ties[island]]
        found = collections.Counter(spare[1] for spare in spares[island])
        if members:
            box = boxes[[index_of[name] for name in members]]
            outline = f"({box[:, 0].min():.2f}, {box[:, 1].min():.2f}) ({box[:, 2].max():.2f}, {box[:, 3].max():.2f})"
        else:
            outline = "no cells"
        leaf = leaves.get(island, "none")
        reach = max((distance.get(name, 0.0) for name in members), default=0.0)
        centre = f"({row['x_um']}, {row['y_um']})"
        lines.append(f"{island:6s} {row['group']:24s} {centre:>18s} {outline:>35s} "
                     + " ".join(f"{found[kind]:5d}" for kind in kinds)
                     + f" {len(ties[island]):4d}  {leaf:24s} {leaf_loads.get(leaf, 0):5d} {reach:7.2f}")
    total = collections.Counter(spare[1] for members in spares.values() for spare in members)
    lines.append(f"{'all':6s} {'':24s} {'':>18s} {'':>35s} " + " ".join(f"{total[kind]:5d}" for kind in kinds)
                 + f" {len(tie_cells):4d}  {len(set(leaves.values()))} leaves")

    lines += ["", "2. checks", ""]
    for name in ["revision 1", "names", "mix", "inputs", "outputs", "ties", "clocks", "reach", "placement", "decap",
                 "listing"] + (["base", "change", "used"] if changed else []) + ["power"]:
        if name in passes:
            lines.append(f"PASS  {name:11s} {passes[name]}")
        else:
            lines.append(f"FAIL  {name:11s} {len(failures[name])} found, first: {failures[name][0]}")

    lines += ["", "3. decoupling cells", ""]
    lines.append(f"{'cell':16s} {'count':>7s} {'slow fF':>8s} {'typ fF':>8s} {'slow pF':>9s} {'typ pF':>9s}")
    for cell in decap_cells:
        count = int((decap_masters[is_decap] == cell).sum())
        each = capacitance[cell, "slow"], capacitance[cell, "typical"]
        lines.append(f"{cell:16s} {count:7d} {each[0]:8.2f} {each[1]:8.2f} {count * each[0] / 1000:9.1f} "
                     f"{count * each[1] / 1000:9.1f}")
    lines.append(f"{'all':16s} {int(is_decap.sum()):7d} {'':8s} {'':8s} {slow.sum():9.1f} {typical.sum():9.1f}")
    lines += ["", f"by region: switched capacitance P / (V^2 f) of revision 1's logic cells at {VOLTAGE:g} V and "
              f"{FREQUENCY / 1e6:g} MHz from each cell's total power, against the decap at the slow corner", ""]
    lines.append(f"{'region':28s} {'cells':>6s} {'mW':>7s} {'switched pF':>11s} {'decap_8':>7s} {'decap_4':>7s} "
                 f"{'slow pF':>8s} {'typ pF':>8s} {'ratio':>6s}")

    def region_line(title, cells_mask, decap_mask):
        watts_sum = watts[cells_mask].sum()
        farads = switched(watts_sum)
        line = f"{title:28s} {int(cells_mask.sum()):6d} "
        line += f"{watts_sum * 1e3:7.2f} {farads:11.1f}" if power else f"{'-':>7s} {'-':>11s}"
        if decap_mask is None:
            return line
        counts = [int((decap_masters[decap_mask & is_decap] == cell).sum()) for cell in decap_cells]
        line += " " + " ".join(f"{count:7d}" for count in counts)
        line += f" {slow[decap_mask].sum():8.1f} {typical[decap_mask].sum():8.1f}"
        return line + (f" {slow[decap_mask].sum() / farads:6.2f}" if farads else f" {'-':>6s}")

    for number, title in enumerate(REGIONS):
        lines.append(region_line(title, logic & (region == number), is_decap & (region == number)))
    lines.append(region_line("SRAMs, in no region", sram_mask, None))
    lines.append(region_line("whole core", logic | sram_mask, is_decap))
    if power:
        chip = switched(sum(power.values()))
        lines += ["", f"whole chip in the power table: {sum(power.values()) * 1e3:.2f} mW, {chip:.1f} pF switched, "
                  f"decap ratio {slow.sum() / chip:.2f}; the plan aims at {RATIO_AIM:g} or more (informative)"]
    else:
        lines += ["", "no power table, so no switched capacitance"]
    for title, members in (("spares and ties", sorted(island_cells)), ("decap", decaps)):
        found = [power[name] for name in members if name in power]
        lines.append(f"{title}: {len(found)} of {len(members)} in the power table, {sum(found) * 1e6:.3f} uW")
    lines.append(f"clock-gated banks: {len(gated)} flops behind {len(gates)} clock gates of revision 1")

    lines += ["", "4. coverage: largest Manhattan distance of a logic cell of each group from its nearest island "
              "centre (informative)", ""]
    lines.append(f"{'group':24s} {'cells':>6s} {'largest':>8s} {f'over {FIX_REACH:g}':>8s}  {'island':6s} cell")
    for group, count, largest, cell, island, beyond in coverage:
        lines.append(f"{group:24s} {count:6d} {largest:8.2f} {beyond:8d}  {island:6s} {cell}")
    worst = max(coverage, key=lambda item: item[2])
    lines.append(f"{'all':24s} {sum(item[1] for item in coverage):6d} {worst[2]:8.2f} "
                 f"{sum(item[5] for item in coverage):8d}  {worst[4]:6s} {worst[3]}")

    if changed:
        lines += ["", "5. spares used by the change: each pin's net in the layout, against the change's listing", ""]
        lines.append(f"{'cell':18s} {'master':18s} {'pin':8s} {'net in the layout':52s} change")
        for name in used:
            for pin in sorted(pins[master_of[name]]):
                net = now_net_of.get((name, pin))
                listed = changed.get((name, pin))
                verdict = ("agrees" if listed == net else f"gives {listed}") if listed else "not in the change"
                lines.append(f"{name:18s} {master_of[name]:18s} {pin:8s} {net or 'open':52s} {verdict}")
        lines += ["", "6. spares left in each island", ""]
        lines.append(f"{'island':6s} " + " ".join(f"{short[kind]:>5s}" for kind in kinds) + f" {'left':>5s} {'used':>5s}")
        left_total = collections.Counter()
        for island in sorted(spares):
            left = collections.Counter(spare[1] for spare in spares[island] if spare[0] not in used)
            left_total += left
            lines.append(f"{island:6s} " + " ".join(f"{left[kind]:5d}" for kind in kinds)
                         + f" {sum(left.values()):5d} {len(spares[island]) - sum(left.values()):5d}")
        lines.append(f"{'all':6s} " + " ".join(f"{left_total[kind]:5d}" for kind in kinds)
                     + f" {sum(left_total.values()):5d} {len(used):5d}")

    title = REPORT["title"]
    if failures:
        lines.append("")
        for name, problems in failures.items():
            for problem in problems[:SHOWN_FAILURES]:
                lines.append(f"FAIL {title}: {name}: {problem}")
            if len(problems) > SHOWN_FAILURES:
                lines.append(f"FAIL {title}: {name}: {len(problems) - SHOWN_FAILURES} more")
    else:
        lines += ["", f"{title}: all {len(passes)} checks pass"]

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
