import argparse
import csv
import os
import re
import sys

import numpy as np

from pad_table import Failure, find_table, list_tables, placed_box

RAILS = ("iovdd", "iovss")
SUPPLY_NAMES = {"iovdd": "IOVDD", "iovss": "IOVSS"}
EDGES = ("west", "south", "east", "north")

# the kit's GDS numbers of the rail metals, and of the cut above each
METAL_GDS = {"Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
VIA_ABOVE_GDS = {"Metal3": ("Via3", 49), "Metal4": ("Via4", 66), "Metal5": ("TopVia1", 125), "TopMetal1": ("TopVia2", 133)}

# Sheet resistances are measured at 27 C (SG13G2 Process Specification Rev. 1.2, section 1.2 Process Control).
REFERENCE_TEMPERATURE = 27.0

TOLERANCE = 0.0015


def require(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    return path


def close(a, b):
    return abs(a - b) < TOLERANCE


# pad cell views

def read_lef(path):
    macros = {}
    name = pin = layer = None
    with open(require(path)) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name = words[1]
                pin = layer = None
                macros[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif key == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:])
            elif key == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif key == "OBS":
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin:
                macros[name]["pins"][pin].append((layer, *(float(value) for value in words[1:5])))
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not macros:
        raise Failure(f"{path}: no macro read")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Failure(f"{path}: macro {name} has no size")
    return macros


def corner_pins(macro):
    # the corner's rail pins on its east side, where the south edge's first cell abuts
    width = macro["size"][0]
    bands = {}
    for rail in RAILS:
        for layer, x0, y0, x1, y1 in macro["pins"].get(rail, []):
            if close(x1, width) and x0 > width / 2:
                bands.setdefault((rail, layer), []).append((y0, y1))
    return {key: sorted(value) for key, value in bands.items()}


def feeds_bond_pad(macro, rail):
    # a supply pad's own rail reaches its bond pad side
    return any(close(y0, 0) for layer, x0, y0, x1, y1 in macro["pins"].get(rail, []))


def read_gds(path, corner, pad_masters, bands):
    import klayout.db as db

    layout = db.Layout()
    layout.read(require(path))
    dbu = layout.dbu

    cell = layout.cell(corner)
    if cell is None:
        raise Failure(f"{path}: no cell {corner}")
    unknown = sorted({layer for rail, layer in bands} - set(METAL_GDS))
    if unknown:
        raise Failure(f"no GDS layer known for {', '.join(unknown)}")

    # a bent band counts as its area over its width squared
    corner_squares = {}
    for (rail, layer), pieces in bands.items():
        region = db.Region(cell.begin_shapes_rec(layout.layer(METAL_GDS[layer], 0))).merged()
        for low, high in pieces:
            found = [polygon for polygon in region.each()
                     if close(polygon.bbox().left * dbu, low) and close(polygon.bbox().bottom * dbu, low)]
            if len(found) != 1:
                raise Failure(f"{path}: {corner} has {len(found)} {layer} shapes for the {rail} band at {low:g} um")
            corner_squares[(rail, layer, low)] = found[0].area() * dbu * dbu / (high - low) ** 2

    # Every pad cell must join the rail metals with cuts in every band, since the ring is solved with its
    # layers in parallel between pad cells.
    missing = []
    for master in sorted(pad_masters):
        cell = layout.cell(master)
        if cell is None:
            raise Failure(f"{path}: no cell {master}")
        for (rail, layer), pieces in bands.items():
            if layer not in VIA_ABOVE_GDS:
                continue
            via_name, via_number = VIA_ABOVE_GDS[layer]
            cuts = db.Region(cell.begin_shapes_rec(layout.layer(via_number, 0)))
            for low, high in pieces:
                window = db.Region(db.Box(0, int(round(low / dbu)), cell.bbox().right, int(round(high / dbu))))
                if (cuts & window).is_empty():
                    missing.append(f"{master}: no {via_name} in the {rail} band {low:g} to {high:g} um")
    if missing:
        raise Failure("; ".join(missing))
    return corner_squares


# The table copies the SG13G2 Process Specification Rev. 1.2, section 2.13 Resistances, Line Width Deltas,
# Temperature Coefficients.
def read_sheets(path, layers):
    sheets = {}
    with open(require(path)) as stream:
        rows = list(csv.DictReader(stream))
    for number, row in enumerate(rows, 2):
        try:
            sheets[row["layer"]] = {"target": float(row["target_mohm"]) / 1000, "max": float(row["max_mohm"]) / 1000,
                                    "tc1": float(row["tc1_ppm"]) * 1e-6}
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{path}:{number}: row not understood: {row}")
    missing = sorted(set(layers) - set(sheets))
    if missing:
        raise Failure(f"{path}: no sheet resistance for {', '.join(missing)}")
    return sheets


def sheet(sheets, layer, column, temperature):
    entry = sheets[layer]
    return entry[column] * (1 + entry["tc1"] * (temperature - REFERENCE_TEMPERATURE))


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_liberty(path):
    with open(require(path)) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)

    def statement(position):
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            return ("simple", name, value), position
        if tokens[position] != "(":
            raise Failure(f"{path}: Liberty statement {name} not understood")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            node = {"name": name, "args": arguments, "simple": {}, "complex": {}, "groups": []}
            position += 1
            while tokens[position] != "}":
                (kind, key, value), position = statement(position)
                if kind == "simple":
                    node["simple"][key] = value
                elif kind == "complex":
                    node["complex"].setdefault(key, []).append(value)
                else:
                    node["groups"].append(value)
            return ("group", name, node), position + 1
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return ("complex", name, arguments), position

    try:
        (kind, name, library), _ = statement(0)
    except IndexError:
        raise Failure(f"{path}: Liberty ends inside a group")
    if kind != "group" or name != "library":
        raise Failure(f"{path}: no library group")
    return library


def groups(node, name, *arguments):
    return [group for group in node["groups"] if group["name"] == name and group["args"][:len(arguments)] == list(arguments)]


def one_group(node, where, name, *arguments):
    found = groups(node, name, *arguments)
    if len(found) != 1:
        raise Failure(f"{where}: {len(found)} groups {name} {' '.join(arguments)}")
    return found[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def at_load(table, load, where):
    loads = numbers(table["complex"]["index_2"][0][0])
    rows = [numbers(row) for row in table["complex"]["values"][0]]
    if not loads[0] <= load <= loads[-1]:
        raise Failure(f"{where}: {load:g} pF lies outside the table's loads {loads[0]:g} to {loads[-1]:g} pF")
    return [float(np.interp(load, loads, row)) for row in rows]


def read_corner(path, masters, load):
    library = parse_liberty(path)
    name = library["args"][0]
    units = {key: library["simple"].get(key) for key in ("time_unit", "voltage_unit", "leakage_power_unit")}
    if units != {"time_unit": "1ns", "voltage_unit": "1V", "leakage_power_unit": "1pW"} or \
            library["complex"].get("capacitive_load_unit") != [["1", "pf"]]:
        raise Failure(f"{path}: units {units} and {library['complex'].get('capacitive_load_unit')} are not ns, V, pW and pF")
    voltages = {arguments[0]: float(arguments[1]) for arguments in library["complex"].get("voltage_map", [])}
    if "iovdd" not in voltages or "nom_temperature" not in library["simple"]:
        raise Failure(f"{path}: no iovdd voltage or temperature")
    swing = {edge: (float(library["simple"][f"slew_upper_threshold_pct_{edge}"]) -
                    float(library["simple"][f"slew_lower_threshold_pct_{edge}"])) / 100 for edge in ("rise", "fall")}
    corner = {"name": name, "iovdd": voltages["iovdd"], "temperature": float(library["simple"]["nom_temperature"]),
              "cells": {}}

    for master in masters:
        where = f"{path}: {master}"
        cell = one_group(library, where, "cell", master)
        leakage = [float(group["simple"]["value"]) for group in groups(cell, "leakage_power")
                   if group["simple"].get("related_pg_pin") == "iovdd" and "when" not in group["simple"]]
        entry = {"static": (leakage[0] * 1e-12 / corner["iovdd"]) if leakage else None, "direction": None}
        pads = groups(cell, "pin", "pad")
        if pads:
            pad = pads[0]
            entry["direction"] = pad["simple"].get("direction")
        if entry["direction"] == "output":
            timing = one_group(pad, where, "timing")
            transition = {edge: min(at_load(one_group(timing, where, f"{edge}_transition"), load, where)) * 1e-9
                          for edge in ("rise", "fall")}
            power = [group for group in groups(pad, "internal_power") if group["simple"].get("related_pg_pin") == "iovdd"]
            if len(power) != 1:
                raise Failure(f"{where}: {len(power)} internal power groups on iovdd")
            # internal energy is in pF times V squared, so in pJ
            energy = {edge: max(at_load(one_group(power[0], where, f"{edge}_power"), load, where)) * 1e-12
                      for edge in ("rise", "fall")}
            # The kit states drive_current in mA although its current_unit is 1uA, so the value must match the
            # strength in the cell's name.
            drive = float(pad["simple"].get("drive_current", "nan"))
            if f"{drive:g}mA" not in master:
                raise Failure(f"{where}: drive current {drive:g} does not match the cell's name")
            entry.update(transition=transition, energy=energy, swing=swing, drive=drive * 1e-3)
        if entry["static"] is None and entry["direction"] in ("input", "output"):
            raise Failure(f"{where}: no leakage on iovdd")
        corner["cells"][master] = entry
    return corner


def output_currents(cell, corner, load_farad, rate):
    volts = corner["iovdd"]
    peak = {"iovdd": load_farad * cell["swing"]["rise"] * volts / cell["transition"]["rise"],
            "iovss": load_farad * cell["swing"]["fall"] * volts / cell["transition"]["fall"]}
    # The load's charge comes from IOVDD on the rising edge and returns through IOVSS on the falling edge, and the
    # driver's own energy flows from one rail to the other, so both rails carry the same average.
    average = None
    if rate is not None:
        per_cycle = load_farad * volts + (cell["energy"]["rise"] + cell["energy"]["fall"]) / volts
        average = rate * per_cycle + cell["static"]
    return peak, average


# the layout

def read_def(path, macros):
    layout = {"die": None, "cells": [], "nets": {}, "special": {}}
    scale = None
    section = None
    entry = None
    collecting = False
    with open(require(path)) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(value) / scale for value in re.findall(r"-?\d+", text)]
                    layout["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif re.match(r"^(COMPONENTS|SPECIALNETS|NETS) ", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue

            if section == "COMPONENTS":
                if text.startswith("- "):
                    entry = {"text": text, "line": number}
                elif entry:
                    entry["text"] += " " + text
                if entry and text.endswith(";"):
                    words = entry["text"].split()
                    if words[2] in macros:
                        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry["text"])
                        if not place:
                            raise Failure(f"{path}:{entry['line']}: {words[1]} is not placed")
                        width, height = macros[words[2]]["size"]
                        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
                        box, to_die = placed_box(x, y, place.group(3), width, height, f"{path}:{entry['line']}")
                        layout["cells"].append({"instance": words[1], "master": words[2], "box": box, "to_die": to_die})
                    entry = None

            elif section in ("NETS", "SPECIALNETS"):
                if text.startswith("- "):
                    name, _, rest = text[2:].partition(" ")
                    entry = {"name": name}
                    collecting = True
                    if section == "SPECIALNETS":
                        layout["special"][name] = 0
                else:
                    rest = text
                if entry and collecting:
                    cut = re.search(r"(?:^|\s)\+\s|;", rest)
                    for owner, pin in re.findall(r"\( (\S+) (\S+) \)", rest[:cut.start()] if cut else rest):
                        if pin == "pad" and owner != "*":
                            layout["nets"][owner] = entry["name"]
                    collecting = cut is None
                if entry and section == "SPECIALNETS" and re.search(r"\b(ROUTED|NEW|FIXED|COVER)\b", text):
                    layout["special"][entry["name"]] += 1
                if text.endswith(";"):
                    entry = None

    if layout["die"] is None or scale is None:
        raise Failure(f"{path}: no die area or units")
    if section is not None:
        raise Failure(f"{path}: section {section} has no end")
    if not layout["cells"]:
        raise Failure(f"{path}: no pad ring cell")
    return layout


def build_ring(layout, macros, pads_table):
    problems = []
    corners = [cell for cell in layout["cells"] if "SPACER" in macros[cell["master"]]["class"] and
               close(*macros[cell["master"]]["size"])]
    if len(corners) != 4:
        raise Failure(f"{len(corners)} corner cells in the ring, not 4")
    centre = lambda box: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    die_x, die_y = centre(layout["die"])
    named = {}
    for cell in corners:
        x, y = centre(cell["box"])
        named[("south" if y < die_y else "north") + ("west" if x < die_x else "east")] = cell["box"]
    if len(named) != 4:
        raise Failure("the corner cells do not stand at the four corners of the die")
    southwest, southeast, northwest, northeast = (named[key] for key in ("southwest", "southeast", "northwest", "northeast"))

    # strip of each edge: the coordinate across it, then the span along it between the corners
    strips = {
        "west": ((southwest[0], southwest[2]), (southwest[3], northwest[1]), lambda box: box[0], 0),
        "east": ((southeast[0], southeast[2]), (southeast[3], northeast[1]), lambda box: box[2], 0),
        "south": ((southwest[1], southwest[3]), (southwest[2], southeast[0]), lambda box: box[1], 1),
        "north": ((northwest[1], northwest[3]), (northwest[2], northeast[0]), lambda box: box[3], 1),
    }
    members = {edge: [] for edge in EDGES}
    for cell in layout["cells"]:
        if cell in corners:
            continue
        box = cell["box"]
        for edge, ((low, high), _, outer, axis) in strips.items():
            across = (box[0], box[2]) if axis == 0 else (box[1], box[3])
            if close(across[0], low) and close(across[1], high):
                members[edge].append(cell)
                width = macros[cell["master"]]["size"][0]
                bond_side = cell["to_die"](width / 2, 0)[axis]
                if not close(bond_side, outer(box)):
                    problems.append(f"{cell['instance']} ({cell['master']}) on the {edge} edge faces the core")
                break
        else:
            problems.append(f"{cell['instance']} ({cell['master']}) at {box} is not in the pad ring")

    for edge, (_, (start, end), _, axis) in strips.items():
        spans = sorted((cell["box"][1 - axis], cell["box"][3 - axis], cell["instance"]) for cell in members[edge])
        reach = start
        for low, high, instance in spans:
            if low > reach + TOLERANCE:
                problems.append(f"{edge} edge: the rails break between {'xy'[1 - axis]} {reach:.3f} and {low:.3f} um")
            elif low < reach - TOLERANCE:
                problems.append(f"{edge} edge: {instance} overlaps its neighbour from {'xy'[1 - axis]} {low:.3f} "
                                f"to {reach:.3f} um")
            reach = max(reach, high)
        if not close(reach, end):
            problems.append(f"{edge} edge: the rails break between {'xy'[1 - axis]} {reach:.3f} and {end:.3f} um")

    # pad cells in counter-clockwise order from the northwest corner, with their distance from the corner
    # that starts their edge
    lengths = {edge: strips[edge][1][1] - strips[edge][1][0] for edge in EDGES}

    def along(edge, point):
        start, end = strips[edge][1]
        x, y = point
        return {"west": end - y, "south": x - start, "east": y - start, "north": end - x}[edge]

    nodes = []
    for edge in EDGES:
        for cell in members[edge]:
            cell["edge"] = edge
            if "SPACER" in macros[cell["master"]]["class"]:
                continue
            nodes.append(dict(cell, along=along(edge, centre(cell["box"]))))
    nodes.sort(key=lambda node: (EDGES.index(node["edge"]), node["along"]))
    for number, node in enumerate(nodes, 1):
        node["number"] = number

    # the pad order and cells must be those of the pad table
    rows = {row["instance"].strip("`"): row for row in pads_table}
    for node in nodes:
        row = rows.pop(node["instance"], None)
        if row is None:
            problems.append(f"{node['instance']} is not in the pad table")
        elif (row["pad"], row["cell"].strip("`"), row["edge"]) != (str(node["number"]), node["master"], node["edge"]):
            problems.append(f"{node['instance']}: pad {node['number']}, {node['master']} on the {node['edge']} edge in the "
                            f"layout, pad {row['pad']}, {row['cell'].strip('`')} on the {row['edge']} edge in the pad table")
    for instance in rows:
        problems.append(f"pad table: {instance} is not in the layout")
    if problems:
        raise Failure("\n".join(problems))
    corner_masters = {cell["master"] for cell in corners}
    if len(corner_masters) != 1:
        raise Failure(f"the corners are of {len(corner_masters)} masters")
    return nodes, lengths, members, along, corner_masters.pop()


def coverage(macro, band):
    # spans across the cell's width where one rail band runs at its full height
    rail, layer, low, high = band
    spans = sorted((x0, x1) for name, x0, y0, x1, y1 in macro["pins"].get(rail, [])
                   if name == layer and y0 <= low + TOLERANCE and y1 >= high - TOLERANCE)
    merged = []
    for x0, x1 in spans:
        if merged and x0 <= merged[-1][1] + TOLERANCE:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    return merged


def band_map(members, macros, bands, along):
    # pieces of each edge, from the corner that starts it, with the bands that run through each piece
    pieces = {}
    for edge, cells in members.items():
        cuts = set()
        spans = []
        for cell in cells:
            macro = macros[cell["master"]]
            width, height = macro["size"]
            ends = sorted(along(edge, cell["to_die"](x, height / 2)) for x in (0, width))
            cuts.update(ends)
            for band in bands:
                for x0, x1 in coverage(macro, band):
                    low, high = sorted(along(edge, cell["to_die"](x, height / 2)) for x in (x0, x1))
                    spans.append((low, high, band))
                    cuts.update((low, high))
        cuts = sorted(cuts)
        pieces[edge] = []
        for low, high in zip(cuts, cuts[1:]):
            if high - low < TOLERANCE:
                continue
            middle = (low + high) / 2
            present = frozenset(band for start, end, band in spans if start <= middle <= end)
            pieces[edge].append((low, high, present))
    return pieces


class Rail:
    def __init__(self, rail, nodes, lengths, pieces, corner_squares, sheets, column, temperature):
        per_um = {}
        for edge, edge_pieces in pieces.items():
            per_um[edge] = []
            for low, high, present in edge_pieces:
                conductance = sum((band[3] - band[2]) / sheet(sheets, band[1], column, temperature)
                                  for band in present if band[0] == rail)
                if conductance == 0:
                    raise Failure(f"the {SUPPLY_NAMES[rail]} rails break on the {edge} edge between {low:.3f} and "
                                  f"{high:.3f} um from its corner")
                per_um[edge].append((low, high, conductance))
        corner = 1 / sum(1 / (sheet(sheets, layer, column, temperature) * squares)
                         for (name, layer, low), squares in corner_squares.items() if name == rail)
        self.corner = corner

        def stretch(edge, start, end):
            return sum((min(high, end) - max(low, start)) / conductance
                       for low, high, conductance in per_um[edge] if high > start and low < end)

        # resistance, straight length and corners crossed from each pad cell to the next one counter-clockwise
        self.resistance = []
        self.pieces = []
        for index, node in enumerate(nodes):
            following = nodes[(index + 1) % len(nodes)]
            if following["edge"] == node["edge"] and following["along"] > node["along"]:
                self.resistance.append(stretch(node["edge"], node["along"], following["along"]))
                self.pieces.append((following["along"] - node["along"], 0))
                continue
            total = stretch(node["edge"], node["along"], lengths[node["edge"]]) + corner
            straight = lengths[node["edge"]] - node["along"]
            crossed = 1
            edge = EDGES[(EDGES.index(node["edge"]) + 1) % 4]
            while edge != following["edge"]:
                total += stretch(edge, 0, lengths[edge]) + corner
                straight += lengths[edge]
                crossed += 1
                edge = EDGES[(EDGES.index(edge) + 1) % 4]
            self.resistance.append(total + stretch(edge, 0, following["along"]))
            self.pieces.append((straight + following["along"], crossed))

    def drops(self, sources, currents):
        count = len(self.resistance)
        matrix = np.zeros((count, count))
        for index, resistance in enumerate(self.resistance):
            following = (index + 1) % count
            conductance = 1 / resistance
            matrix[index, index] += conductance
            matrix[following, following] += conductance
            matrix[index, following] -= conductance
            matrix[following, index] -= conductance
        free = [index for index in range(count) if index not in sources]
        result = np.zeros(count)
        result[free] = np.linalg.solve(matrix[np.ix_(free, free)], np.asarray(currents, dtype=float)[free])
        return result

    def ring_resistance(self, sources, index):
        currents = np.zeros(len(self.resistance))
        currents[index] = 1.0
        return self.drops(sources, currents)[index]

    def walk(self, sources, index, step):
        total, length, crossed, position = 0.0, 0.0, 0, index
        while position not in sources:
            piece = position if step == 1 else (position - 1) % len(self.resistance)
            total += self.resistance[piece]
            length += self.pieces[piece][0]
            crossed += self.pieces[piece][1]
            position = (position + step) % len(self.resistance)
        return total, position, length, crossed

    def nearest(self, sources, index):
        # the one-sided path to the nearest supply pad along the ring
        return min(self.walk(sources, index, 1), self.walk(sources, index, -1))


# report

def milli(value):
    return f"{value * 1e3:.2f}"


def micro(value):
    return f"{value * 1e6:.2f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    for row in rows:
        lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="I/O supply of the pad ring: rail resistance, currents, drops and SSO")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--sheets", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--load", type=float, required=True, help="board load of every output in pF")
    parser.add_argument("--rate", action="append", default=[], help="PORT=HZ, toggle rate of an output")
    parser.add_argument("--held", action="append", default=[], help="output held constant in operation")
    options = parser.parse_args()

    try:
        for path in [options.layout, options.lef, options.gds, options.pads, options.sheets] + options.liberty:
            require(path)
        rates = {}
        for item in options.rate:
            port, _, value = item.partition("=")
            try:
                rates[port] = float(value)
            except ValueError:
                raise Failure(f"rate {item} not understood")

        macros = read_lef(options.lef)
        pad_columns = ["pad", "name", "instance", "cell", "edge"]
        header, *rows = find_table(list_tables(options.pads), options.pads, pad_columns)["rows"]
        pads_table = [dict(zip([name.lower() for name in header], row)) for row in rows]
        layout = read_def(options.layout, macros)
        nodes, lengths, members, along, corner = build_ring(layout, macros, pads_table)

        # the rail bands are those that enter the edges from the corner cells
        corner_bands = corner_pins(macros[corner])
        if {rail for rail, layer in corner_bands} != set(RAILS):
            raise Failure(f"{corner} has no iovdd and iovss pins on its sides")
        bands = sorted((rail, layer, low, high) for (rail, layer), spans in corner_bands.items() for low, high in spans)
        pad_masters = {node["master"] for node in nodes}
        corner_squares = read_gds(options.gds, corner, pad_masters, corner_bands)
        sheets = read_sheets(options.sheets, {band[1] for band in bands})
        pieces = band_map(members, macros, bands, along)

        corners = [read_corner(path, sorted(pad_masters), options.load) for path in options.liberty]
        load_farad = options.load * 1e-12
        sources = {rail: {index for index, node in enumerate(nodes) if feeds_bond_pad(macros[node["master"]], rail)}
                   for rail in RAILS}
        for rail in RAILS:
            if not sources[rail]:
                raise Failure(f"no {SUPPLY_NAMES[rail]} pad on the ring")
        for node in nodes:
            kind = corners[0]["cells"][node["master"]]["direction"] or "supply"
            node["kind"] = kind
            if kind in ("input", "output"):
                node["port"] = layout["nets"].get(node["instance"])
                if node["port"] is None:
                    raise Failure(f"{node['instance']}: its pad pin is on no net")
        supplied = {nodes[index]["edge"] for rail in RAILS for index in sources[rail]}
        unsupplied = [edge for edge in EDGES if edge not in supplied]
        outputs = [index for index, node in enumerate(nodes) if node["kind"] == "output"]
        for index in outputs:
            if nodes[index]["edge"] in unsupplied and nodes[index]["port"] not in rates:
                raise Failure(f"{nodes[index]['port']} on the {nodes[index]['edge']} edge has no toggle rate")
        for port in set(options.held) | set(rates):
            if port not in {nodes[index]["port"] for index in outputs}:
                raise Failure(f"{port} is not an output pad of the layout")

        label = lambda index: f"{nodes[index]['number']} {nodes[index].get('port') or nodes[index]['instance']}"
        print(f"I/O supply of the pad ring of {options.layout}")
        fillers = {}
        for cell in layout["cells"]:
            if cell["master"] != corner and "SPACER" in macros[cell["master"]]["class"]:
                fillers[cell["master"]] = fillers.get(cell["master"], 0) + 1
        print(f"  {len(nodes)} pad cells between four {corner} cells, every edge closed, with the fillers "
              + ", ".join(f"{count} {master}" for master, count in sorted(fillers.items())))
        print(f"  no I/O supply pad on the {' and '.join(unsupplied)} edges")
        for rail in RAILS:
            wiring = layout["special"].get(SUPPLY_NAMES[rail], 0)
            print(f"  {SUPPLY_NAMES[rail]} pads {', '.join(str(nodes[index]['number']) for index in sorted(sources[rail]))}; "
                  f"{wiring} routed shapes on the net besides the pad cells' own rails")

        # rails
        print("\nRail bands (offsets from the die-side edge of the pad cell in um, corner in squares)")
        print(table(["rail", "layer", "band", "width", "corner"],
                    [[SUPPLY_NAMES[rail], layer, f"{low:g} to {high:g}", f"{high - low:g}",
                      f"{corner_squares[(rail, layer, low)]:.3f}"] for rail, layer, low, high in bands]))
        for master in sorted({cell["master"] for cell in layout["cells"]} - {corner}):
            width = macros[master]["size"][0]
            for band in bands:
                covered = sum(x1 - x0 for x0, x1 in coverage(macros[master], band))
                if not close(covered, width):
                    print(f"  {master}: the {SUPPLY_NAMES[band[0]]} band {band[2]:g} to {band[3]:g} um on {band[1]} "
                          f"runs over {covered:g} of its {width:g} um")
        print("\nSheet resistance (mohm/sq at 27 C)")
        print(table(["layer", "target", "max", "TC1 ppm/K"],
                    [[layer, f"{sheets[layer]['target'] * 1e3:g}", f"{sheets[layer]['max'] * 1e3:g}",
                      f"{sheets[layer]['tc1'] * 1e6:g}"] for layer in sorted({band[1] for band in bands})]))

        conditions = [("target", REFERENCE_TEMPERATURE), ("max", 125.0)]
        rails = {(rail, condition): Rail(rail, nodes, lengths, pieces, corner_squares, sheets, *condition)
                 for rail in RAILS for condition in conditions}
        print("\nRail resistance per mm of edge with every band, and per corner (mohm)")
        rows = []
        for rail in RAILS:
            for column, temperature in conditions:
                conductance = sum((high - low) / sheet(sheets, layer, column, temperature)
                                  for name, layer, low, high in bands if name == rail)
                rows.append([SUPPLY_NAMES[rail], f"{column} {temperature:g} C", milli(1000 / conductance),
                             milli(rails[(rail, (column, temperature))].corner)])
        print(table(["rail", "sheet", "per mm", "corner"], rows))

        # farthest pads of the edges without supply pads
        print("\nResistance from the nearest supply pad to the farthest pad of each edge without one (mohm)")
        farthest = {}
        rows = []
        for edge in unsupplied:
            members = [index for index, node in enumerate(nodes) if node["edge"] == edge and node["kind"] != "supply"]
            for rail in RAILS:
                worst = rails[(rail, ("target", REFERENCE_TEMPERATURE))]
                index = max(members, key=lambda member: worst.nearest(sources[rail], member)[0])
                farthest[(edge, rail)] = index
                for column, temperature in conditions:
                    model = rails[(rail, (column, temperature))]
                    resistance, source, length, crossed = model.nearest(sources[rail], index)
                    rows.append([edge, SUPPLY_NAMES[rail], label(index), label(source), f"{length:.0f}", crossed,
                                 f"{column} {temperature:g} C", milli(resistance),
                                 milli(model.ring_resistance(sources[rail], index))])
        print(table(["edge", "rail", "farthest pad", "nearest supply pad", "straight um", "corners", "sheet",
                     "one side", "whole ring"], rows))

        # currents and drops of the drivers on those edges
        print(f"\nCurrents of the drivers and inputs on those edges into {options.load:g} pF, and the drops "
              "(max sheet resistance at the corner's temperature)")
        rows = []
        for edge in unsupplied:
            drivers = [index for index in outputs if nodes[index]["edge"] == edge]
            inputs = [index for index, node in enumerate(nodes) if node["edge"] == edge and node["kind"] == "input"]
            for library in corners:
                for rail in RAILS:
                    model = Rail(rail, nodes, lengths, pieces, corner_squares, sheets, "max", library["temperature"])
                    static = np.zeros(len(nodes))
                    for index in inputs + drivers:
                        static[index] += library["cells"][nodes[index]["master"]]["static"]
                    average, peak = static.copy(), static.copy()
                    for index in drivers:
                        cell = library["cells"][nodes[index]["master"]]
                        peaks, mean = output_currents(cell, library, load_farad, rates[nodes[index]["port"]])
                        average[index] += mean - cell["static"]
                        peak[index] += peaks[rail]
                    mean_drop = model.drops(sources[rail], average)
                    peak_drop = model.drops(sources[rail], peak)
                    far = farthest[(edge, rail)]
                    for index in drivers:
                        rows.append([edge, library["name"], SUPPLY_NAMES[rail], label(index),
                                     milli(model.ring_resistance(sources[rail], index)),
                                     micro(average[index]), milli(peak[index]),
                                     micro(mean_drop[index]), milli(peak_drop[index]),
                                     f"{nodes[far]['number']}", milli(peak_drop[far]),
                                     f"{sum(static[inputs]) * 1e9:.3f}"])
        print(table(["edge", "corner", "rail", "driver", "ring mohm", "avg uA", "peak mA", "avg drop uV",
                     "peak drop mV", "farthest", "its peak drop mV", "inputs nA"], rows))
        for library in corners:
            cells = sorted({nodes[index]["master"] for index in outputs})
            for master in cells:
                cell = library["cells"][master]
                print(f"  {library['name']} {master}: IOVDD {library['iovdd']:g} V, transition into {options.load:g} pF "
                      f"rise {cell['transition']['rise'] * 1e9:.3f} ns, fall {cell['transition']['fall'] * 1e9:.3f} ns, "
                      f"internal energy rise {cell['energy']['rise'] * 1e12:.2f} pJ, "
                      f"fall {cell['energy']['fall'] * 1e12:.2f} pJ, "
                      f"static {cell['static'] * 1e9:.3f} nA, drive current {cell['drive'] * 1e3:g} mA")
            for master in sorted({node["master"] for node in nodes if node["kind"] == "input"}):
                print(f"  {library['name']} {master}: static current from IOVDD "
                      f"{library['cells'][master]['static'] * 1e9:.3f} nA")

        # outputs that can switch together, by edge and over the whole die
        print("\nSimultaneous switching (every output of the group on one clock edge)")
        groups_by_edge = [(edge, [index for index in outputs if nodes[index]["edge"] == edge]) for edge in EDGES]
        groups_by_edge = [(edge, members) for edge, members in groups_by_edge if members] + [("die", outputs)]
        for edge, members in list(groups_by_edge[:-1]):
            active = [index for index in members if nodes[index]["port"] not in options.held]
            if active and len(active) < len(members):
                groups_by_edge.insert(-1, (f"{edge} in operation", active))
        rows = []
        for edge, members in groups_by_edge:
            for rail in RAILS:
                on_edge = [index for index in sources[rail] if edge == "die" or nodes[index]["edge"] == edge.split()[0]]
                reference = rails[(rail, ("target", REFERENCE_TEMPERATURE))]
                bounding = [] if edge == "die" else \
                    [reference.walk(sources[rail], min(members), -1)[1], reference.walk(sources[rail], max(members), 1)[1]]
                for library in corners:
                    model = Rail(rail, nodes, lengths, pieces, corner_squares, sheets, "max", library["temperature"])
                    peak = np.zeros(len(nodes))
                    drive = np.zeros(len(nodes))
                    for index in members:
                        cell = library["cells"][nodes[index]["master"]]
                        peak[index] = output_currents(cell, library, load_farad, None)[0][rail]
                        drive[index] = cell["drive"]
                    rows.append([edge, SUPPLY_NAMES[rail], len(members), library["name"], milli(peak.sum()),
                                 milli(drive.sum()), milli(model.drops(sources[rail], peak).max()),
                                 milli(model.drops(sources[rail], drive).max()), len(on_edge),
                                 " and ".join(str(nodes[index]["number"]) for index in bounding)])
        print(table(["group", "rail", "outputs", "corner", "C dV/dt mA", "drive mA", "drop mV", "drop at drive mV",
                     "supply pads on edge", "nearest on each side"], rows))
        for edge, members in groups_by_edge[:-1]:
            masters = ", ".join(sorted({nodes[index]["master"] for index in members}))
            print(f"  {edge}: " + ", ".join(label(index) for index in members) + f" ({masters})")
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"FAIL io supply: {line}")
        sys.exit(1)
    except (KeyError, IndexError, ValueError) as error:
        print(f"FAIL io supply: an input is not understood ({type(error).__name__} {error})")
        sys.exit(1)


if __name__ == "__main__":
    main()
