import heapq
import os
import re
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech

# Each crossing is a list of legs, one register-to-register cycle each. A leg starts at
# the output pins of the instances matched by its source pattern and ends at the data
# pins of the registers or macro pins matched by its sink pattern. Patterns are matched
# against the instance name with the backslashes and the synthesis suffix ($_DFF...) removed.
CORRELATOR = r"u_core\.u_acquisition\.g_correlator\[\d+\]\.u_correlator\."
ACQUISITION = r"u_core\.u_acquisition\."
BIT = r"\[\d+\]"


def leg(name, width, source, sink, source_pin=None, sink_pin=None):
    return {
        "name": name,
        "width": width,
        "source": source,
        "sink": sink,
        "source_pin": source_pin,
        "sink_pin": sink_pin,
    }


def replay_legs(port):
    snapshot_port = ACQUISITION + rf"u_snapshot_port_{port}\."
    macro = rf"u_core\.u_snapshot_{port}\.u_macro"
    return [
        leg("address register to macro", 9, snapshot_port + "address" + BIT, macro, sink_pin=r"A_ADDR" + BIT),
        leg("macro to capture flops", 64, macro, snapshot_port + "read_word" + BIT, source_pin=r"A_DOUT" + BIT),
        leg("capture flops to station", 64, snapshot_port + "read_word" + BIT, snapshot_port + "station_word" + BIT),
        leg("station to correlator inputs", 64, snapshot_port + "station_word" + BIT, CORRELATOR + "input_word" + BIT),
    ]


def nco_legs(port, offset_index):
    front_end = rf"u_core\.u_front_end_{port}\."
    return [
        leg(f"tone word {port.upper()} to front end", 32,
            rf"u_core\.u_host_interface\.u_register_file\.tone_word_{port}" + BIT,
            front_end + "tone_word_sampled" + BIT),
        leg(f"tone offset {port.upper()} to front end", 16,
            rf"u_core\.u_loop_unit\.tone_offset\[{offset_index}\]" + BIT,
            front_end + "tone_offset_sampled" + BIT),
        leg(f"sampled words {port.upper()} to phase register", 48,
            front_end + r"tone_(word|offset)_sampled" + BIT,
            front_end + r"u_tone_nco\.phase" + BIT),
    ]


CROSSINGS = [
    {
        "name": "replay bus A",
        "stations": "address, macro access, read_word (capture), station_word (station), input_word",
        "legs": replay_legs("a"),
    },
    {
        "name": "replay bus B",
        "stations": "address, macro access, read_word (capture), station_word (station), input_word",
        "legs": replay_legs("b"),
    },
    {
        "name": "code window",
        "stations": "code_window stage 0, chips1/epochs1, chips2/epochs2, chips3/epochs3, input_code/input_epoch",
        "legs": [
            leg("generator to stage 1", 17, ACQUISITION + r"u_code_window\.(chips|epochs)" + BIT + r"|" + ACQUISITION
                + r"u_code_window\.parity", ACQUISITION + r"(chips1|epochs1)" + BIT + r"|" + ACQUISITION + r"parity1"),
            leg("stage 1 to stage 2", 17, ACQUISITION + r"(chips1|epochs1)" + BIT + r"|" + ACQUISITION + r"parity1",
                ACQUISITION + r"(chips2|epochs2)" + BIT + r"|" + ACQUISITION + r"parity2"),
            leg("stage 2 to stage 3", 17, ACQUISITION + r"(chips2|epochs2)" + BIT + r"|" + ACQUISITION + r"parity2",
                ACQUISITION + r"(chips3|epochs3)" + BIT + r"|" + ACQUISITION + r"parity3"),
            leg("stage 3 to correlator inputs", 20,
                ACQUISITION + r"(chips3|epochs3)" + BIT + r"|" + ACQUISITION + r"(parity3|valid3|flags3\[[01]\])",
                CORRELATOR + r"(input_code|input_epoch)" + BIT + r"|" + CORRELATOR + r"(input_valid|input_first|input_last)"),
        ],
    },
    {
        "name": "dump chain",
        "stations": "dump_out of every correlator (one per link), peak detector stage 1",
        "legs": [
            leg("correlator to next correlator", 11 * 76, ACQUISITION + r"g_correlator\[([1-9]|1[01])\]\.u_correlator\.dump_out" + BIT,
                CORRELATOR + "dump_out" + BIT),
            leg("chain end to peak detector", 76, ACQUISITION + r"g_correlator\[0\]\.u_correlator\.dump_out" + BIT,
                ACQUISITION + r"u_peak_detector\.(plus|minus)_[iq]1" + BIT),
        ],
    },
    {
        "name": "results path",
        "stations": "sram_addr/sram_wdata (decoder), macro access, read_data (decoder)",
        "legs": [
            leg("decoder to results macro", 42, r"u_core\.u_id_decoder\.sram_(addr|wdata)" + BIT + r"|u_core\.u_id_decoder\.sram_(en|we)",
                r"u_core\.u_results\.u_macro", sink_pin=r"A_(ADDR|DIN)" + BIT + r"|A_(MEN|WEN|REN)"),
            leg("results macro to decoder", 32, r"u_core\.u_results\.u_macro", r"u_core\.u_id_decoder\.read_data" + BIT,
                source_pin=r"A_DOUT" + BIT),
        ],
    },
    {
        "name": "NCO words",
        "stations": "tone_word (register file) or tone_offset (loop unit), tone_word_sampled/tone_offset_sampled, phase",
        "legs": nco_legs("a", 0) + nco_legs("b", 1),
    },
    {
        "name": "front end A",
        "stations": "bb_i/bb_q, sweep_i/sweep_q (lane A) or sample_value, write_data, macro",
        "legs": [
            leg("baseband to lane A", 16, r"u_core\.u_front_end_a\.bb_[iq]" + BIT, r"u_core\.u_lane_a\.sweep_[iq]" + BIT),
            leg("baseband to snapshot capture", 16, r"u_core\.u_front_end_a\.bb_[iq]" + BIT, ACQUISITION + "sample_value" + BIT),
            leg("capture to write data", 16, ACQUISITION + "sample_value" + BIT, ACQUISITION + "write_data" + BIT),
            leg("write data to snapshot A", 64, ACQUISITION + "write_data" + BIT, r"u_core\.u_snapshot_a\.u_macro",
                sink_pin=r"A_DIN" + BIT),
            leg("write data to snapshot B", 64, ACQUISITION + "write_data" + BIT, r"u_core\.u_snapshot_b\.u_macro",
                sink_pin=r"A_DIN" + BIT),
        ],
    },
]

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SRAM_LAYER = "Metal5"
MAX_LOGIC_DEPTH = 64
PIN_TOLERANCE = 2.0

# A wire that ends on a macro pin enters the macro outline by the pin depth (0.26 um on
# these macros), so only the part of a wire more than this margin inside counts as running over it.
MACRO_MARGIN = 1.0


def plain(name):
    return re.sub(r"\$.*$", "", name.replace("\\", ""))


def fail(message):
    print(f"ERROR bus plan: {message}", flush=True)
    os._exit(1)


if len(sys.argv) != 3:
    fail("usage: openroad -python scripts/bus_plan.py ROUTED.def REPORT.txt")

def_path = sys.argv[1]
report_path = sys.argv[2]
if not os.path.isfile(def_path):
    fail(f"no routed layout {def_path}")

# views and layout
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/libraries.tcl")
design.evalTclString("source flow/views.tcl")
design.readDef(def_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

instances = {}
for inst in block.getInsts():
    instances[plain(inst.getName())] = inst

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail("no SRAM macro in the layout")

keepout = []
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() in ROUTING_LAYERS:
        keepout.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not keepout:
    fail("no routing obstruction for the kept-out corner in the layout")
keepout = sorted(set(keepout))

sequential = {}
repeater = {}


# Synthesis names its cells _N_, so an inverter under such a name is logic, while buffers
# and delay cells are repeaters under any name.
def classify(inst):
    master = inst.getMaster()
    name = master.getName()
    if name not in sequential:
        sequential[name] = master.isBlock() or master.isPad() or design.isSequential(master) or "slgcp" in name
        if design.isBuffer(master):
            repeater[name] = "delay" if "dlygate" in name else "repeater"
        elif design.isInverter(master):
            repeater[name] = "inverter"
    kind = repeater.get(name)
    if kind == "inverter":
        kind = None if re.fullmatch(r"_\d+_", inst.getName()) else "repeater"
    return sequential[name], kind


# routed wire of one net as a graph of (layer, x, y) nodes
def decode_wire(net):
    segments = []
    vias = []
    wire = net.getWire()
    if wire is None:
        return segments, vias
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            coordinates = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = coordinates[0], coordinates[1]
            if point is not None and (x, y) != point:
                segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            vias.append((point[0], point[1], bottom, top))
            layer = top if layer == bottom else bottom
    return segments, vias


def on_segment(x, y, segment):
    _, x1, y1, x2, y2 = segment
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


def box_distance(x, y, box):
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return dx + dy


net_cache = {}


def net_info(net, driver):
    key = net.getId()
    if key in net_cache:
        return net_cache[key]
    segments, vias = decode_wire(net)
    nodes = set()
    for layer, x1, y1, x2, y2 in segments:
        nodes.add((layer, x1, y1))
        nodes.add((layer, x2, y2))
    for x, y, bottom, top in vias:
        nodes.add((bottom, x, y))
        nodes.add((top, x, y))
    by_layer = defaultdict(list)
    for node in nodes:
        by_layer[node[0]].append(node)

    edges = defaultdict(list)
    layer_length = defaultdict(float)
    for segment in segments:
        layer, x1, y1, x2, y2 = segment
        layer_length[layer] += (abs(x2 - x1) + abs(y2 - y1)) / dbu
        inside = [node for node in by_layer[layer] if on_segment(node[1], node[2], segment)]
        chain = sorted([(layer, x1, y1)] + inside + [(layer, x2, y2)], key=lambda n: (n[1], n[2]))
        for start, end in zip(chain, chain[1:]):
            length = (abs(end[1] - start[1]) + abs(end[2] - start[2])) / dbu
            edges[start].append((end, length))
            edges[end].append((start, length))
    for x, y, bottom, top in vias:
        edges[(bottom, x, y)].append(((top, x, y), 0.0))
        edges[(top, x, y)].append(((bottom, x, y), 0.0))

    def pin_node(iterm):
        box = iterm.getBBox()
        best = None
        for node in sorted(nodes, key=lambda n: (ROUTING_LAYERS.index(n[0]) if n[0] in ROUTING_LAYERS else 9, n[1], n[2])):
            gap = box_distance(node[1], node[2], box)
            if best is None or gap < best[0]:
                best = (gap, node)
        return best

    distance = {}
    start = pin_node(driver) if nodes else None
    if start is not None:
        distance[start[1]] = 0.0
        heap = [(0.0, start[1])]
        while heap:
            length, node = heapq.heappop(heap)
            if length > distance[node]:
                continue
            for neighbour, step in edges[node]:
                if length + step < distance.get(neighbour, float("inf")):
                    distance[neighbour] = length + step
                    heapq.heappush(heap, (length + step, neighbour))

    sink_length = {}
    problems = []
    for iterm in net.getITerms():
        if iterm == driver or not iterm.isInputSignal():
            continue
        found = pin_node(iterm) if nodes else None
        if found is None or found[0] / dbu > PIN_TOLERANCE or found[1] not in distance:
            sink_length[iterm.getId()] = manhattan(driver, iterm)
            problems.append(plain(iterm.getInst().getName()) + "/" + iterm.getMTerm().getName())
        else:
            sink_length[iterm.getId()] = distance[found[1]] + found[0] / dbu
    info = {"name": plain(net.getName()), "segments": segments, "layers": layer_length, "sinks": sink_length, "problems": problems}
    net_cache[key] = info
    return info


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def manhattan(first, second):
    (x1, y1), (x2, y2) = centre(first), centre(second)
    return (abs(x2 - x1) + abs(y2 - y1)) / dbu


# shortest routed path from one source pin to every sink it reaches
def trace(source, sink_pattern, sink_pin):
    reached = {}
    nets = set()
    unrouted = set()
    best = {source.getId(): 0.0}
    order = 0
    heap = [(0.0, order, 0, 0, 0, source, ())]
    while heap:
        length, _, repeaters, delays, depth, driver, cells = heapq.heappop(heap)
        if length > best.get(driver.getId(), float("inf")):
            continue
        net = driver.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        info = net_info(net, driver)
        nets.add(net.getId())
        unrouted.update(info["problems"])
        for iterm in net.getITerms():
            if iterm.getId() not in info["sinks"]:
                continue
            total = length + info["sinks"][iterm.getId()]
            inst = iterm.getInst()
            stops, kind = classify(inst)
            if stops:
                pin = iterm.getMTerm().getName()
                if inst.getMaster().isBlock():
                    accepted = sink_pin is not None and re.fullmatch(sink_pin, pin)
                else:
                    accepted = sink_pin is None and pin == "D"
                if accepted and re.fullmatch(sink_pattern, plain(inst.getName())):
                    key = iterm.getId()
                    if key not in reached or total < reached[key]["length"]:
                        reached[key] = {
                            "length": total,
                            "span": manhattan(source, iterm),
                            "repeaters": repeaters,
                            "delays": delays,
                            "cells": cells,
                            "name": plain(inst.getName()) + ("/" + pin if inst.getMaster().isBlock() else ""),
                        }
                continue
            if depth >= MAX_LOGIC_DEPTH:
                continue
            for output in inst.getITerms():
                if not output.isOutputSignal():
                    continue
                if total < best.get(output.getId(), float("inf")):
                    best[output.getId()] = total
                    order += 1
                    heapq.heappush(heap, (total, order, repeaters + (kind == "repeater"), delays + (kind == "delay"),
                                          depth + 1, output, cells + ((inst.getMaster().getName(), kind),)))
    return reached, nets, unrouted


def sources_of(spec):
    found = []
    for name, inst in instances.items():
        if not re.fullmatch(spec["source"], name):
            continue
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal():
                continue
            if spec["source_pin"] is None or re.fullmatch(spec["source_pin"], iterm.getMTerm().getName()):
                found.append(iterm)
    return found


def overlap(segment, box, margin):
    _, x1, y1, x2, y2 = segment
    low_x, high_x = max(min(x1, x2), box[0] + margin), min(max(x1, x2), box[2] - margin)
    low_y, high_y = max(min(y1, y2), box[1] + margin), min(max(y1, y2), box[3] - margin)
    if low_x > high_x or low_y > high_y:
        return 0.0
    return (high_x - low_x + high_y - low_y) / dbu


macro_boxes = []
for inst in macros:
    box = inst.getBBox()
    macro_boxes.append((plain(inst.getName()), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

# measure
lines = []
flags = []
stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(def_path)))
lines.append(f"layout {def_path} ({stamp})")
lines.append(f"macros {len(macros)}, kept-out area " + ", ".join(
    f"({b[0] / dbu:.2f} {b[1] / dbu:.2f}) to ({b[2] / dbu:.2f} {b[3] / dbu:.2f})" for b in keepout))
lines.append("lengths and spans in um, layer shares of the routed length of the leg's nets")
lines.append("")

errors = []
for crossing in CROSSINGS:
    lines.append(crossing["name"])
    lines.append(f"  stations: {crossing['stations']}")
    lines.append(f"  {'leg':<36} {'bits':>5} {'sinks':>6} {'length':>8} {'span':>8} {'rep':>4} {'dly':>4}  layers")
    crossing_nets = set()
    for spec in crossing["legs"]:
        sources = sources_of(spec)
        if not sources:
            errors.append(f"{crossing['name']}, {spec['name']}: source pattern {spec['source']} matches no register")
            continue
        if not any(re.fullmatch(spec["sink"], name) for name in instances):
            errors.append(f"{crossing['name']}, {spec['name']}: sink pattern {spec['sink']} matches no register")
            continue
        if len(sources) != spec["width"]:
            errors.append(f"{crossing['name']}, {spec['name']}: {len(sources)} source bits, {spec['width']} expected")

        leg_nets = set()
        sinks = set()
        longest = None
        widest = 0.0
        most_repeaters = 0
        most_delays = 0
        unreached = []
        unrouted = set()
        for source in sources:
            reached, nets, problems = trace(source, spec["sink"], spec["sink_pin"])
            leg_nets |= nets
            unrouted |= problems
            if not reached:
                unreached.append(plain(source.getInst().getName()))
                continue
            sinks.update(reached)
            for record in reached.values():
                if longest is None or record["length"] > longest[0]:
                    longest = (record["length"], plain(source.getInst().getName()), record["name"], record["cells"])
                widest = max(widest, record["span"])
                most_repeaters = max(most_repeaters, record["repeaters"])
                most_delays = max(most_delays, record["delays"])
        if unreached:
            errors.append(f"{crossing['name']}, {spec['name']}: {len(unreached)} bits reach no sink, "
                          f"first {unreached[0]}")
        if longest is None:
            continue

        share = defaultdict(float)
        for net_id in leg_nets:
            for layer, length in net_cache[net_id]["layers"].items():
                share[layer] += length
        total = sum(share.values()) or 1.0
        layers = " ".join(f"{layer[5:]}:{100 * share[layer] / total:.0f}%" for layer in sorted(share)
                          if share[layer] / total >= 0.005)
        lines.append(f"  {spec['name']:<36} {len(sources):>5} {len(sinks):>6} {longest[0]:>8.1f} {widest:>8.1f} "
                     f"{most_repeaters:>4} {most_delays:>4}  {layers}")
        lines.append(f"  {'':<4} longest {longest[1]} to {longest[2]}")
        buffers = [cell.replace("sg13g2_", "") for cell, kind in longest[3] if kind]
        logic = len(longest[3]) - len(buffers)
        through = " ".join(buffers) if buffers else "no buffer"
        lines.append(f"  {'':<4} through {through}" + (f" and {logic} logic cells" if logic else ""))
        if unrouted:
            lines.append(f"  {'':<4} {len(unrouted)} sink pins not on a routed wire, "
                         f"taken as Manhattan distance")
        crossing_nets |= leg_nets

    # layer rules
    for net_id in sorted(crossing_nets):
        for segment in net_cache[net_id]["segments"]:
            layer = segment[0]
            for macro_name, box in macro_boxes:
                if layer != SRAM_LAYER and overlap(segment, box, MACRO_MARGIN * dbu) > 0:
                    flags.append((crossing["name"], net_id, f"{layer} over {macro_name}"))
            for box in keepout:
                if layer in ROUTING_LAYERS and overlap(segment, box, 0) > 0:
                    flags.append((crossing["name"], net_id, f"{layer} in the kept-out corner"))
    lines.append("")

lines.append("layer rules (nets over an SRAM on a layer other than Metal5, nets in the kept-out corner)")
if flags:
    seen = set()
    for crossing_name, net_id, reason in flags:
        if (net_id, reason) in seen:
            continue
        seen.add((net_id, reason))
        lines.append(f"  FLAG {crossing_name}: net {net_cache[net_id]['name']} {reason}")
else:
    lines.append("  none")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)

if errors:
    for message in errors:
        print(f"ERROR bus plan: {message}", flush=True)
    os._exit(1)
if flags:
    print(f"ERROR bus plan: {len(set((f[1], f[2]) for f in flags))} layer rule flags", flush=True)
    os._exit(1)
os._exit(0)
