import argparse
import heapq
import os
import re
import sys
import time
import traceback
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

# Patterns are matched against instance names with the backslashes and the synthesis suffix ($_DFF...)
# removed.
CORRELATOR = r"u_core\.u_acquisition\.g_correlator\[\d+\]\.u_correlator\."
ACQUISITION = r"u_core\.u_acquisition\."
BIT = r"\[\d+\]"
NUM_CORRELATORS = 12


def leg(name, width, source, sink, source_pin=None, sink_pin=None, clock=False):
    return {
        "name": name,
        "width": width,
        "source": source,
        "sink": sink,
        "source_pin": source_pin,
        "sink_pin": sink_pin,
        "clock": clock,
    }


def chain(name, cycles, source, sink, source_pin=None, sink_pin=None):
    return {
        "name": name,
        "cycles": cycles,
        "source": source,
        "sink": sink,
        "source_pin": source_pin,
        "sink_pin": sink_pin,
    }


def replay(port):
    snapshot_port = ACQUISITION + rf"u_snapshot_port_{port}\."
    macro = rf"u_core\.u_snapshot_{port}\.u_macro"
    return {
        "name": f"replay bus {port.upper()}",
        "stations": "address, macro access, read_word (capture), station_word (station), input_word",
        "legs": [
            leg("address register to macro", 9, snapshot_port + "address" + BIT, macro, sink_pin=r"A_ADDR" + BIT),
            leg("macro to capture flops", 64, macro, snapshot_port + "read_word" + BIT, source_pin=r"A_DOUT" + BIT),
            leg("capture flops to station", 64, snapshot_port + "read_word" + BIT, snapshot_port + "station_word" + BIT),
            leg("station to correlator inputs", 64, snapshot_port + "station_word" + BIT, CORRELATOR + "input_word" + BIT),
        ],
        "chains": [
            chain("address to correlator inputs", 4, snapshot_port + "address" + BIT, CORRELATOR + "input_word" + BIT),
        ],
    }


def nco(port, offset_index):
    front_end = rf"u_core\.u_front_end_{port}\."
    tone_word = rf"u_core\.u_host_interface\.u_register_file\.tone_word_{port}" + BIT
    tone_offset = rf"u_core\.u_loop_unit\.tone_offset\[{offset_index}\]" + BIT
    phase = front_end + r"u_tone_nco\.phase" + BIT
    port = port.upper()
    legs = [
        leg(f"tone word {port} to front end", 32, tone_word, front_end + "tone_word_sampled" + BIT),
        leg(f"tone offset {port} to front end", 16, tone_offset, front_end + "tone_offset_sampled" + BIT),
        leg(f"sampled words {port} to phase register", 48, front_end + r"tone_(word|offset)_sampled" + BIT, phase),
    ]
    chains = [
        chain(f"tone word {port} to phase register", 2, tone_word, phase),
        chain(f"tone offset {port} to phase register", 2, tone_offset, phase),
    ]
    return legs, chains


CODE_STAGE = [ACQUISITION + r"u_code_window\.(chips|epochs)" + BIT + r"|" + ACQUISITION + r"u_code_window\.parity"] + [
    ACQUISITION + rf"(chips{stage}|epochs{stage})" + BIT + r"|" + ACQUISITION + rf"parity{stage}" for stage in (1, 2, 3)]
CODE_INPUT = CORRELATOR + r"(input_code|input_epoch)" + BIT
FLAG_INPUT = CORRELATOR + r"(input_valid|input_first|input_last)"
DECODER_OUT = r"u_core\.u_id_decoder\.sram_(addr|wdata)" + BIT + r"|u_core\.u_id_decoder\.sram_(en|we)"
DECODER_IN = r"u_core\.u_id_decoder\.read_data" + BIT
BASEBAND = r"u_core\.u_front_end_a\.bb_[iq]" + BIT
SWEEP = r"u_core\.u_lane_a\.sweep_[iq]" + BIT
SAMPLE = ACQUISITION + "sample_value" + BIT
WRITE_DATA = ACQUISITION + "write_data" + BIT
DUMP = ACQUISITION + r"g_correlator\[{}\]\.u_correlator\.dump_out" + BIT
PEAK_INPUT = ACQUISITION + r"u_peak_detector\.(plus|minus)_[iq]1" + BIT

nco_a = nco("a", 0)
nco_b = nco("b", 1)

CROSSINGS = [
    replay("a"),
    replay("b"),
    {
        "name": "code window",
        "stations": "code_window stage 0, chips1/epochs1, chips2/epochs2, chips3/epochs3, input_code/input_epoch",
        "legs": [
            leg("generator to stage 1", 17, CODE_STAGE[0], CODE_STAGE[1]),
            leg("stage 1 to stage 2", 17, CODE_STAGE[1], CODE_STAGE[2]),
            leg("stage 2 to stage 3", 17, CODE_STAGE[2], CODE_STAGE[3]),
            leg("stage 3 to correlator inputs", 20, CODE_STAGE[3] + r"|" + ACQUISITION + r"(valid3|flags3\[[01]\])",
                CODE_INPUT + r"|" + FLAG_INPUT),
        ],
        "chains": [
            chain("generator to correlator inputs", 4, CODE_STAGE[0], CODE_INPUT),
            chain("flags to correlator inputs", 4, ACQUISITION + r"(valid0|flags0\[[01]\])", FLAG_INPUT),
        ],
    },
    {
        "name": "dump chain",
        "stations": "dump_out of every correlator (one per link), peak detector stage 1",
        "legs": [
            leg("correlator to next correlator", (NUM_CORRELATORS - 1) * 76, DUMP.format(r"([1-9]|1[01])"),
                CORRELATOR + "dump_out" + BIT),
            leg("chain end to peak detector", 76, DUMP.format(0), PEAK_INPUT),
        ],
        "chains": [
            chain("last correlator to peak detector", NUM_CORRELATORS, DUMP.format(NUM_CORRELATORS - 1), PEAK_INPUT),
        ],
    },
    {
        "name": "results path",
        "stations": "sram_addr/sram_wdata (decoder), macro access, read_data (decoder)",
        "legs": [
            leg("decoder to results macro", 42, DECODER_OUT, r"u_core\.u_results\.u_macro",
                sink_pin=r"A_(ADDR|DIN)" + BIT + r"|A_(MEN|WEN|REN)"),
            leg("results macro to decoder", 32, r"u_core\.u_results\.u_macro", DECODER_IN, source_pin=r"A_DOUT" + BIT),
        ],
        "chains": [
            chain("decoder through the macro to read data", 2, DECODER_OUT, DECODER_IN),
        ],
    },
    {
        "name": "NCO words",
        "stations": "tone_word (register file) or tone_offset (loop unit), tone_word_sampled/tone_offset_sampled, phase",
        "legs": nco_a[0] + nco_b[0],
        "chains": nco_a[1] + nco_b[1],
    },
    {
        "name": "front end A",
        "stations": "bb_i/bb_q, sweep_i/sweep_q (lane A) or sample_value, write_data, macro",
        "legs": [
            leg("baseband to lane A", 16, BASEBAND, SWEEP),
            leg("baseband to snapshot capture", 16, BASEBAND, SAMPLE),
            leg("capture to write data", 16, SAMPLE, WRITE_DATA),
            leg("write data to snapshot A", 64, WRITE_DATA, r"u_core\.u_snapshot_a\.u_macro", sink_pin=r"A_DIN" + BIT),
            leg("write data to snapshot B", 64, WRITE_DATA, r"u_core\.u_snapshot_b\.u_macro", sink_pin=r"A_DIN" + BIT),
        ],
        "chains": [
            chain("baseband to lane A", 1, BASEBAND, SWEEP),
            chain("baseband to snapshot A", 3, BASEBAND, r"u_core\.u_snapshot_a\.u_macro", sink_pin=r"A_DIN" + BIT),
            chain("baseband to snapshot B", 3, BASEBAND, r"u_core\.u_snapshot_b\.u_macro", sink_pin=r"A_DIN" + BIT),
        ],
    },
    {
        "name": "clock entry",
        "stations": "none, buffers of the clock tree only",
        "legs": [
            leg("clock pad to first branch", 1, r"u_pad_clk", r".*", source_pin=r"p2c", clock=True),
        ],
        "chains": [],
    },
]

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SRAM_LAYER = "Metal5"
PIN_TOLERANCE = 2.0

# The router lands on some macro pins with a short jog beside the pin, inside the outline and up to 0.37 um
# off the pin shape. A wire or via of the pin's own net, on the pin layer or the one above and within this
# distance of the pin shape, is pin access and not a wire over the macro.
PIN_ACCESS = 0.5

# Stage walks stop this many cycles past the planned count, so that a missing sink is reported as such.
EXTRA_CYCLES = 2


# Synthesis names a register after its RTL bit with a suffix such as $_DFFE_PP0P_, which is dropped. Repair
# names new cells after a load with a count behind that suffix ($_DFF_P__9), and those keep their whole name.
def plain(name):
    return re.sub(r"\$_[A-Z0-9_]*_$", "", name.replace("\\", ""))


def fail_now(message):
    print(f"FAIL bus plan: {message}", flush=True)
    print("bus plan: could not be measured", flush=True)
    os._exit(1)


def crash(kind, value, trace_back):
    traceback.print_exception(kind, value, trace_back)
    fail_now(f"script stopped on {kind.__name__}: {value}")


sys.excepthook = crash


# Tcl errors come back as the result string, so every command runs under catch.
def tcl(command):
    status = design.evalTclString(f"set bus_plan_status [catch {{{command}}} bus_plan_result]")
    result = design.evalTclString("set bus_plan_result")
    if status != "0":
        fail_now(f"{command.strip().splitlines()[0]}: {result}")
    return result


parser = argparse.ArgumentParser(prog="bus_plan.py")
parser.add_argument("layout", help="routed DEF")
parser.add_argument("report")
parser.add_argument("--spef", help="parasitics of the routed layout")
parser.add_argument("--sdc", default="constraints/func.sdc")
arguments = parser.parse_args(sys.argv[1:])

for path, what in ((arguments.layout, "routed layout"), (arguments.spef, "parasitics"), (arguments.sdc, "constraints")):
    if path is None:
        fail_now(f"no {what} given")
    if not os.path.isfile(path):
        fail_now(f"no {what} {path}")

# views and layout
tech = Tech()
design = Design(tech)
tcl("source flow/settings.tcl")
tcl("source flow/libraries.tcl")
tcl("source flow/views.tcl")
design.readDef(arguments.layout)
block = design.getBlock()
if block is None:
    fail_now(f"no design in {arguments.layout}")
dbu = block.getDbUnitsPerMicron()

instances = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    if name in instances:
        fail_now(f"two cells read as {name}: {instances[name].getName()} and {inst.getName()}")
    instances[name] = inst

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail_now("no SRAM macro in the layout")

core = block.getCoreArea()
side = round(float(tcl("set keepout_side")) * dbu)
corner = (core.xMax() - side, core.yMax() - side, core.xMax(), core.yMax())
if core.dx() <= side or core.dy() <= side:
    fail_now("core area smaller than the kept-out corner")

# timing at the slow corner
tcl(f"read_sdc {arguments.sdc}")
tcl("set_propagated_clock [all_clocks]")
tcl(f"read_spef {arguments.spef}")
unannotated = set()
annotation = tcl("sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end")
if not re.search(r"Found \d+ unannotated drivers", annotation):
    fail_now("no report of the parasitic annotation")
for line in annotation.splitlines():
    if line.startswith(" ") and "/" in line:
        instance, _, pin = line.strip().rpartition("/")
        unannotated.add(plain(instance) + "/" + pin)

macro_masters = sorted({inst.getMaster().getName() for inst in macros})
endpoint_slack = {}
slack_list = tcl(f"""
set pins [concat [get_pins */D] [get_pins */Q]]
foreach master {{{" ".join(macro_masters)}}} {{
  set pins [concat $pins [get_pins -of_objects [get_cells -filter "ref_name == $master" *]]]
}}
set slacks {{}}
foreach pin $pins {{
  set id [[sta::sta_to_db_pin $pin] getId]
  set sta_pin($id) $pin
  if {{[get_property $pin direction] == "input"}} {{
    lappend slacks $id [get_property $pin slack_max]
  }}
}}
set slacks
""").split()
for index in range(0, len(slack_list), 2):
    value = slack_list[index + 1]
    endpoint_slack[int(slack_list[index])] = None if value.upper().endswith("INF") else float(value)
if not endpoint_slack:
    fail_now("the timer returned no endpoint slack")


# worst setup slack of the paths from the source pins of a leg to its sinks
def path_slack(sources, sinks):
    found = tcl(f"""
set through {{}}
foreach id {{{" ".join(str(iterm.getId()) for iterm in sources)}}} {{
  if {{[info exists sta_pin($id)]}} {{ lappend through $sta_pin($id) }}
}}
set to {{}}
foreach id {{{" ".join(str(key) for key in sinks)}}} {{
  if {{[info exists sta_pin($id)]}} {{ lappend to $sta_pin($id) }}
}}
set worst {{}}
if {{[llength $through] && [llength $to]}} {{
  foreach path [find_timing_paths -through $through -to $to -path_delay max -group_path_count 1] {{
    lappend worst [get_property $path slack]
  }}
}}
set worst
""").split()
    values = [float(value) for value in found if not value.upper().endswith("INF")]
    return min(values) if values else None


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


def data_input(iterm):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        return iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK"
    return iterm.getMTerm().getName() == "D"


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
        points = sorted([(layer, x1, y1)] + inside + [(layer, x2, y2)], key=lambda n: (n[1], n[2]))
        for start, end in zip(points, points[1:]):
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
    info = {
        "name": plain(net.getName()),
        "driver": plain(driver.getInst().getName()) + "/" + driver.getMTerm().getName(),
        "layers": layer_length,
        "sinks": sink_length,
        "problems": problems,
    }
    net_cache[key] = info
    return info


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def manhattan(first, second):
    (x1, y1), (x2, y2) = centre(first), centre(second)
    return (abs(x2 - x1) + abs(y2 - y1)) / dbu


def fanout(inst):
    sinks = 0
    for output in inst.getITerms():
        if output.isOutputSignal() and output.getNet() is not None:
            sinks += sum(1 for iterm in output.getNet().getITerms() if iterm.isInputSignal())
    return sinks


# Shortest routed path from one source pin to every sink it reaches. A clock leg follows the trunk of the
# tree through buffers that drive one sink each, and ends at the first branch.
def trace(source, spec):
    reached = {}
    nets = set()
    unrouted = set()
    best = {source.getId(): 0.0}
    order = 0
    heap = [(0.0, order, 0, 0, source, ())]
    skipped = ("POWER", "GROUND") if spec["clock"] else ("POWER", "GROUND", "CLOCK")
    while heap:
        length, _, repeaters, delays, driver, cells = heapq.heappop(heap)
        if length > best.get(driver.getId(), float("inf")):
            continue
        net = driver.getNet()
        if net is None or net.getSigType() in skipped:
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
            if spec["clock"]:
                stops = kind != "repeater" or fanout(inst) != 1
            if stops:
                pin = iterm.getMTerm().getName()
                if inst.getMaster().isBlock():
                    accepted = spec["sink_pin"] is not None and re.fullmatch(spec["sink_pin"], pin)
                else:
                    accepted = spec["sink_pin"] is None and (pin == "D" or spec["clock"])
                if accepted and re.fullmatch(spec["sink"], plain(inst.getName())):
                    key = iterm.getId()
                    if key not in reached or total < reached[key]["length"]:
                        reached[key] = {
                            "length": total,
                            "span": manhattan(source, iterm),
                            "repeaters": repeaters,
                            "delays": delays,
                            "cells": cells,
                            "name": plain(inst.getName()) + ("/" + pin if inst.getMaster().isBlock() or spec["clock"] else ""),
                        }
                continue
            for output in inst.getITerms():
                if not output.isOutputSignal():
                    continue
                if total < best.get(output.getId(), float("inf")):
                    best[output.getId()] = total
                    order += 1
                    heapq.heappush(heap, (total, order, repeaters + (kind == "repeater"), delays + (kind == "delay"),
                                          output, cells + ((inst.getMaster().getName(), kind),)))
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


# Register stages from the sources of a chain to each of its sinks, counted on the netlist. Every register
# and macro keeps the stage at which the walk first reaches one of its data inputs, and scan, reset and
# clock pins are not followed, so the count is the shortest functional path.
def count_cycles(spec):
    sources = sources_of(spec)
    if not sources:
        return None, f"source pattern {spec['source']} matches no register"
    sinks = {}
    for name, inst in instances.items():
        if re.fullmatch(spec["sink"], name):
            sinks[inst.getId()] = name
    if not sinks:
        return None, f"sink pattern {spec['sink']} matches no register"

    seen_cells = set()
    seen_registers = {iterm.getInst().getId() for iterm in sources}
    frontier = sources
    stage_of = {}
    for stage in range(1, spec["cycles"] + EXTRA_CYCLES + 1):
        reached = {}
        pending = list(frontier)
        while pending:
            driver = pending.pop()
            net = driver.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for iterm in net.getITerms():
                if iterm == driver or not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                stops, _ = classify(inst)
                if stops:
                    if not data_input(iterm):
                        continue
                    if inst.getId() in sinks and inst.getMaster().isBlock() and spec["sink_pin"] is not None:
                        if not re.fullmatch(spec["sink_pin"], iterm.getMTerm().getName()):
                            continue
                    if inst.getId() not in seen_registers:
                        reached[inst.getId()] = inst
                    continue
                if inst.getId() in seen_cells:
                    continue
                seen_cells.add(inst.getId())
                pending.extend(output for output in inst.getITerms() if output.isOutputSignal())
        seen_registers.update(reached)
        for inst_id in reached:
            if inst_id in sinks:
                stage_of[inst_id] = stage
        if len(stage_of) == len(sinks):
            break
        frontier = [output for inst in reached.values() for output in inst.getITerms() if output.isOutputSignal()]
    counts = Counter(stage_of.values())
    missing = len(sinks) - len(stage_of)
    return (counts, missing, len(sinks)), None


def rect_inside(first, second):
    return first[0] >= second[0] and first[1] >= second[1] and first[2] <= second[2] and first[3] <= second[3]


def clip(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    if box[0] >= box[2] or box[1] >= box[3]:
        return None
    return box


# every routed shape on Metal1 to Metal5, wires and the metal of vias, as (net, layer, box)
def metal_shapes():
    def via_boxes(net, via, x, y):
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in ROUTING_LAYERS:
                yield net, layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)

    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                        yield from via_boxes(net, via, *shape.getViaXY())
                    elif shape.getTechLayer().getName() in ROUTING_LAYERS:
                        yield net, shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(),
                                                                    shape.yMax())
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    yield from via_boxes(net, via, *box.getViaXY())
                elif box.getTechLayer() is not None and box.getTechLayer().getName() in ROUTING_LAYERS:
                    yield net, box.getTechLayer().getName(), as_tuple(box)


def as_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


findings = []


def finding(kind, message):
    findings.append((kind, message))


def um(value):
    return value / dbu


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


# measure
lines = []
stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(arguments.layout)))
lines.append(f"layout {arguments.layout} ({stamp})")
lines.append(f"timing at the slow corner, {arguments.sdc}, parasitics {arguments.spef} "
             f"({len(unannotated)} drivers without)")
lines.append(f"core ({um(core.xMin()):.2f} {um(core.yMin()):.2f}) to ({um(core.xMax()):.2f} {um(core.yMax()):.2f}), "
             f"kept-out corner from ({um(corner[0]):.2f} {um(corner[1]):.2f}), {len(macros)} macros")
lines.append("lengths and spans in um, setup slack in ns on the leg's own paths and at its sinks over every path, "
             "layer shares of the leg's routed length")
lines.append("")

summary = []
cycles_found = {}
for crossing in CROSSINGS:
    name = crossing["name"]
    lines.append(name)
    lines.append(f"  stations: {crossing['stations']}")
    lines.append(f"  {'leg':<36} {'bits':>5} {'sinks':>6} {'length':>8} {'span':>8} {'rep':>4} {'dly':>4} "
                 f"{'slack':>7} {'at sinks':>8}  layers")
    longest_leg = None
    worst_leg = None
    for spec in crossing["legs"]:
        where = f"{name}, {spec['name']}"
        sources = sources_of(spec)
        if not sources:
            finding("measure", f"{where}: source pattern {spec['source']} matches no instance")
            continue
        if not any(re.fullmatch(spec["sink"], instance) for instance in instances):
            finding("measure", f"{where}: sink pattern {spec['sink']} matches no instance")
            continue
        if len(sources) != spec["width"]:
            finding("measure", f"{where}: {len(sources)} source bits, {spec['width']} in the plan")

        leg_nets = set()
        sinks = {}
        longest = None
        widest = 0.0
        most_repeaters = 0
        most_delays = 0
        unreached = []
        unrouted = set()
        for source in sources:
            reached, nets, problems = trace(source, spec)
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
            finding("measure", f"{where}: {plural(len(unreached), 'bit')} reaching no sink, first {unreached[0]}")
        if longest is None:
            continue

        slack_text = "-"
        sink_text = "-"
        if not spec["clock"]:
            untimed = [record["name"] for key, record in sinks.items() if endpoint_slack.get(key) is None]
            if untimed:
                finding("measure", f"{where}: {plural(len(untimed), 'sink')} without a setup check, first {untimed[0]}")
            timed = [endpoint_slack[key] for key in sinks if endpoint_slack.get(key) is not None]
            own = path_slack(sources, sinks)
            if own is None:
                finding("measure", f"{where}: the timer finds no path from the sources to the sinks")
            else:
                slack_text = f"{own:.3f}"
                if worst_leg is None or own < worst_leg[0]:
                    worst_leg = (own, spec["name"])
            if timed:
                sink_text = f"{min(timed):.3f}"
            failing = sum(1 for value in timed if value < 0)
            if (own is not None and own < 0) or failing:
                finding("slack", f"{where}: setup slack {slack_text} ns on its own paths, {sink_text} ns at the sinks, "
                                 f"{failing} of {len(timed)} sinks negative")
        bare = sorted(net_cache[net_id]["driver"] for net_id in leg_nets if net_cache[net_id]["driver"] in unannotated)
        if bare:
            finding("measure", f"{where}: {plural(len(bare), 'net')} without parasitics, first driven by {bare[0]}")

        share = defaultdict(float)
        for net_id in leg_nets:
            for layer, length in net_cache[net_id]["layers"].items():
                share[layer] += length
        total = sum(share.values()) or 1.0
        layers = " ".join(f"{layer[5:]}:{100 * share[layer] / total:.0f}%" for layer in sorted(share)
                          if share[layer] / total >= 0.005)
        lines.append(f"  {spec['name']:<36} {len(sources):>5} {len(sinks):>6} {longest[0]:>8.1f} {widest:>8.1f} "
                     f"{most_repeaters:>4} {most_delays:>4} {slack_text:>7} {sink_text:>8}  {layers}")
        lines.append(f"  {'':<4} longest {longest[1]} to {longest[2]}")
        buffers = [cell.replace("sg13g2_", "") for cell, kind in longest[3] if kind]
        logic = len(longest[3]) - len(buffers)
        through = " ".join(buffers) if buffers else "no buffer"
        lines.append(f"  {'':<4} through {through}" + (f" and {logic} logic cells" if logic else ""))
        if unrouted:
            lines.append(f"  {'':<4} {len(unrouted)} sink pins not on a routed wire, taken as Manhattan distance")
        if longest_leg is None or longest[0] > longest_leg[0]:
            longest_leg = (longest[0], spec["name"], layers)

    # register stages on the netlist
    stations_text = []
    for spec in crossing["chains"]:
        where = f"{name}, {spec['name']}"
        result, problem = count_cycles(spec)
        if problem:
            finding("measure", f"{where}: {problem}")
            continue
        counts, missing, total = result
        found = ", ".join(f"{cycles} at {sinks}" for cycles, sinks in sorted(counts.items()))
        if missing:
            found += (", " if found else "") + f"more than {spec['cycles'] + EXTRA_CYCLES} at {missing}"
        lines.append(f"  cycles {spec['name']}: {found} of {total} sinks, plan {spec['cycles']}")
        cycles_found[(name, spec["name"])] = sorted(counts) if not missing else None
        if missing or set(counts) != {spec["cycles"]}:
            finding("stations", f"{where}: {found} of {total} sinks, {spec['cycles']} cycles in the plan")
        stations_text.append(str(next(iter(counts))) if len(counts) == 1 and not missing else "mixed")
    lines.append("")
    summary.append((name, longest_leg, worst_leg, stations_text))

replay_a = cycles_found.get(("replay bus A", "address to correlator inputs"))
replay_b = cycles_found.get(("replay bus B", "address to correlator inputs"))
if replay_a != replay_b:
    finding("stations", f"replay latency differs between the ports, {replay_a} on A and {replay_b} on B")

# layer rules on every net
pin_access = defaultdict(list)
outlines = []
grow = round(PIN_ACCESS * dbu)
for inst in macros:
    outlines.append((plain(inst.getName()), as_tuple(inst.getBBox())))
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None:
            continue
        for layer, box in iterm.getGeometries():
            grown = (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
            index = ROUTING_LAYERS.index(layer.getName()) if layer.getName() in ROUTING_LAYERS else None
            if index is None:
                continue
            for allowed in ROUTING_LAYERS[index:index + 2]:
                pin_access[(plain(inst.getName()), net.getId(), allowed)].append(grown)

over_macro = defaultdict(lambda: [0, 0])
in_corner = defaultdict(lambda: [0, 0])
access_count = 0
shape_count = 0
for net, layer, box in metal_shapes():
    shape_count += 1
    inside = clip(box, corner)
    if inside is not None:
        depth = min(inside[2] - corner[0], inside[3] - corner[1])
        record = in_corner[(plain(net.getName()), layer)]
        record[0] += 1
        record[1] = max(record[1], depth)
    if layer == SRAM_LAYER:
        continue
    for macro_name, outline in outlines:
        inside = clip(box, outline)
        if inside is None:
            continue
        if any(rect_inside(inside, grown) for grown in pin_access.get((macro_name, net.getId(), layer), ())):
            access_count += 1
            continue
        depth = min(inside[2] - outline[0], outline[2] - inside[0], inside[3] - outline[1], outline[3] - inside[1])
        record = over_macro[(macro_name, plain(net.getName()), layer)]
        record[0] += 1
        record[1] = max(record[1], depth)
if shape_count == 0:
    fail_now("no routed shape in the layout")

for (macro_name, net_name, layer), (count, depth) in sorted(over_macro.items()):
    finding("sram", f"{layer} over {macro_name}: net {net_name}, {plural(count, 'shape')}, "
                    f"up to {um(depth):.2f} um inside")
for (net_name, layer), (count, depth) in sorted(in_corner.items()):
    finding("corner", f"{layer} in the kept-out corner: net {net_name}, {plural(count, 'shape')}, "
                      f"up to {um(depth):.2f} um inside")
corner_cells = []
for inst in block.getInsts():
    if clip(as_tuple(inst.getBBox()), corner) is not None:
        corner_cells.append(f"{plain(inst.getName())} ({inst.getMaster().getName()})")
for cell in corner_cells:
    finding("corner", f"cell {cell} in the kept-out corner")

lines.append("layer rules on every net and cell")
lines.append(f"  {shape_count} routed shapes on Metal1 to Metal5, {access_count} of them pin access inside a macro outline")
lines.append(f"  below {SRAM_LAYER} over an SRAM: {sum(record[0] for record in over_macro.values())} shapes "
             f"on {len(over_macro)} nets")
lines.append(f"  kept-out corner: {sum(record[0] for record in in_corner.values())} shapes on {len(in_corner)} nets, "
             f"{len(corner_cells)} cells")
lines.append("")

lines.append("crossings")
lines.append(f"  {'crossing':<14} {'longest leg':<36} {'length':>8} {'worst':>7}  {'cycles':<8} layers of the longest leg")
for name, longest_leg, worst_leg, stations_text in summary:
    length = f"{longest_leg[0]:.1f}" if longest_leg else "-"
    slack = f"{worst_leg[0]:.3f}" if worst_leg else "-"
    lines.append(f"  {name:<14} {longest_leg[1] if longest_leg else '-':<36} {length:>8} {slack:>7}  "
                 f"{'/'.join(stations_text) or '-':<8} {longest_leg[2] if longest_leg else ''}")
lines.append("")

kinds = Counter(kind for kind, _ in findings)
for kind, message in findings:
    lines.append(f"FAIL bus plan: {message}")
if findings:
    parts = [f"{label} {kinds[kind]}" for kind, label in (
        ("stations", "stations"), ("slack", "slack"), ("sram", "over an SRAM"), ("corner", "kept-out corner"),
        ("measure", "measurement")) if kinds[kind]]
    lines.append(f"bus plan: {plural(len(findings), 'failure')} ({', '.join(parts)})")
else:
    lines.append("bus plan: every crossing matches the plan")

with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
os._exit(1 if findings else 0)
