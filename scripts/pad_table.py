import argparse
import os
import re
import shlex
import sys

# counter-clockwise from the northwest corner, seen from above
EDGES = ("west", "south", "east", "north")
EDGE_LETTERS = {"w": "west", "s": "south", "e": "east", "n": "north"}
PACKAGE_PINS_PER_SIDE = 18

# The kit's seal ring is drawn to the die size, so its boundary is the die edge. Its passivation and metal
# rings lie within this band inside the edge.
SEAL_RING_METAL = (25.0, 37.0)

SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
SUPPLY_FUNCTIONS = {"VDD": "core supply", "VSS": "core ground", "IOVDD": "I/O supply", "IOVSS": "I/O ground"}

FUNCTIONS = [
    (r"adc_([ab])_data\[(\d+)\]", "ADC {0} data bit {1}"),
    (r"adc_([ab])_dclk", "ADC {0} data clock"),
    (r"adc_([ab])_cnv", "ADC {0} convert clock"),
    (r"spi_sclk", "SPI clock"),
    (r"spi_cs_n", "SPI chip select, active low"),
    (r"spi_mosi", "SPI data from the host"),
    (r"spi_miso", "SPI data to the host"),
    (r"irq", "interrupt, active high level"),
    (r"alarm", "alarm, active high level"),
    (r"clk", "core clock"),
    (r"rst_n", "reset, active low"),
    (r"test_mode", "test mode select"),
    (r"scan_en", "scan enable"),
    (r"scan_in\[(\d+)\]", "scan chain {0} input"),
    (r"scan_out\[(\d+)\]", "scan chain {0} output"),
]

# DEF orientations as maps of cell coordinates
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


# list tables of the interface document

def list_tables(path):
    tables = []
    table = None
    cell = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if text.startswith(".. list-table::"):
                table = {"title": text[len(".. list-table::"):].strip(), "rows": [], "line": number}
                tables.append(table)
                cell = None
                continue
            if table is None:
                continue
            stripped = text.strip()
            if not stripped:
                continue
            if not text.startswith(" "):
                table = None
                continue
            row_start = re.match(r"^\s+\* -(.*)$", text)
            cell_start = re.match(r"^\s+-(.*)$", text)
            if row_start:
                cell = [row_start.group(1).strip()]
                table["rows"].append(cell)
            elif cell_start and cell is not None:
                cell.append(cell_start.group(1).strip())
            elif stripped.startswith(":") and cell is None:
                continue
            elif cell is not None:
                cell[-1] = (cell[-1] + " " + stripped).strip()
            else:
                raise Failure(f"{path}:{number}: line not understood in a list table: {stripped}")
    return tables


def find_table(tables, path, header):
    for table in tables:
        if table["rows"] and [cell.lower() for cell in table["rows"][0][:len(header)]] == header:
            return table
    raise Failure(f"{path}: no table with the columns {', '.join(header)}")


def read_interface(path):
    with open(path) as stream:
        text = stream.read()
    cells = re.search(r"Inputs use ``(\w+)`` and outputs ``(\w+)``", text)
    if not cells:
        raise Failure(f"{path}: the pad cells of inputs and outputs are not named")
    pad_cells = {"in": cells.group(1), "out": cells.group(2)}

    tables = list_tables(path)
    pin_table = find_table(tables, path, ["pin", "bits", "dir", "edge"])
    ports = []
    for row in pin_table["rows"][1:]:
        if len(row) < 4:
            raise Failure(f"{path}: pin table row {row} has fewer than four cells")
        name = re.fullmatch(r"``(\w+)(?:\[(\d+):(\d+)\])?``", row[0])
        if not name or not row[1].isdigit() or row[2] not in pad_cells or row[3] not in EDGES:
            raise Failure(f"{path}: pin table row not understood: {' | '.join(row[:4])}")
        port, high, low = name.groups()
        if high is None:
            bits = [None]
        else:
            step = -1 if int(high) >= int(low) else 1
            bits = list(range(int(high), int(low) + step, step))
        if len(bits) != int(row[1]):
            raise Failure(f"{path}: {row[0]} has {len(bits)} bits, the table gives {row[1]}")
        for bit in bits:
            ports.append({
                "name": port if bit is None else f"{port}[{bit}]",
                "instance": "u_pad_" + (port if bit is None else f"{port}_{bit}"),
                "direction": row[2],
                "edge": row[3],
            })

    supply_table = find_table(tables, path, ["edge"] + [kind.lower() for kind in SUPPLY_CELLS])
    supplies = {}
    for row in supply_table["rows"][1:]:
        if len(row) != 5 or not all(cell.isdigit() for cell in row[1:]):
            raise Failure(f"{path}: supply table row not understood: {' | '.join(row)}")
        supplies[row[0]] = dict(zip(SUPPLY_CELLS, (int(cell) for cell in row[1:])))
    if sorted(supplies) != sorted(EDGES + ("total",)):
        raise Failure(f"{path}: the supply table has the rows {', '.join(supplies)}")
    for kind in SUPPLY_CELLS:
        if sum(supplies[edge][kind] for edge in EDGES) != supplies["total"][kind]:
            raise Failure(f"{path}: the {kind} column of the supply table does not add up to its total")
    return ports, pad_cells, supplies


# pad cell abstracts

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin = None
                    macros[name] = {"class": "", "size": None, "pins": [], "bond_side": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"].append(pin)
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "RECT" and pin:
                    # pin shapes on the cell's bottom edge, which faces the die edge
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    if min(y0, y1) == 0:
                        low, high = macros[name]["bond_side"].get(pin, (min(x0, x1), max(x0, x1)))
                        macros[name]["bond_side"][pin] = (min(low, x0, x1), max(high, x0, x1))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[:2] == ["END", name]:
                    name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Failure(f"{', '.join(paths)}: macro {name} has no size")
    return macros


def passivation_opening(path, master):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(master)
    if cell is None:
        raise Failure(f"{path}: no cell {master}")
    opening = db.Region(cell.begin_shapes_rec(layout.layer(9, 0)))
    if opening.count() != 1 or not opening.is_box():
        raise Failure(f"{path}: {master} has no single passivation box on layer 9/0")
    box = opening.bbox().to_dtype(layout.dbu)
    return (box.left, box.bottom, box.right, box.top)


# the layout

def orientation_map(orientation, where):
    if orientation not in ORIENTATIONS:
        raise Failure(f"{where}: orientation {orientation} not understood")
    return ORIENTATIONS[orientation]


def placed_box(x, y, orientation, width, height, where):
    turn = orientation_map(orientation, where)
    corners = [turn(px, py) for px in (0, width) for py in (0, height)]
    low_x = min(point[0] for point in corners)
    low_y = min(point[1] for point in corners)
    high_x = max(point[0] for point in corners)
    high_y = max(point[1] for point in corners)

    def to_die(px, py):
        tx, ty = turn(px, py)
        return (x + tx - low_x, y + ty - low_y)

    return (x, y, x + high_x - low_x, y + high_y - low_y), to_die


def read_def(path, macros):
    layout = {"die": None, "pads": {}, "bonds": {}, "pins": {}, "joins": {}, "nets": {}, "wildcards": {}}
    section = None
    entry = None
    collecting = False
    scale = None
    pad_masters = {name for name, macro in macros.items() if macro["class"].startswith("PAD") and "SPACER" not in macro["class"]}

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(value) / scale for value in re.findall(r"-?\d+", text)]
                    xs, ys = values[0::2], values[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES) ", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue

            if section == "COMPONENTS":
                if not text.startswith("- "):
                    continue
                words = text.split()
                if words[2] in pad_masters:
                    group = "pads"
                elif words[1].startswith("IO_BOND_") or macros.get(words[2], {}).get("class") == "COVER":
                    group = "bonds"
                else:
                    continue
                if words[2] not in macros:
                    raise Failure(f"{path}:{number}: {words[1]} is a {words[2]}, which no LEF gives")
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not place:
                    raise Failure(f"{path}:{number}: {words[1]} is not placed")
                width, height = macros[words[2]]["size"]
                x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
                box, to_die = placed_box(x, y, place.group(3), width, height, f"{path}:{number}")
                layout[group][words[1]] = {"instance": words[1], "master": words[2], "box": box, "to_die": to_die,
                                           "size": (width, height)}

            elif section == "PINS":
                if text.startswith("- "):
                    entry = {"name": text.split()[1], "text": text}
                elif entry:
                    entry["text"] += " " + text
                if entry and text.endswith(";"):
                    pin = entry["text"]
                    fields = {
                        "net": re.search(r"\+ NET (\S+)", pin),
                        "direction": re.search(r"\+ DIRECTION (\w+)", pin),
                        "use": re.search(r"\+ USE (\w+)", pin),
                        "rect": re.search(r"\+ LAYER \S+ (?:\+ \w+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin),
                        "place": re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", pin),
                    }
                    use = fields["use"].group(1) if fields["use"] else "SIGNAL"
                    if use not in ("POWER", "GROUND"):
                        missing = [key for key in ("net", "direction", "rect", "place") if not fields[key]]
                        if missing:
                            raise Failure(f"{path}:{number}: pin {entry['name']} has no {' or '.join(missing)}")
                        turn = orientation_map(fields["place"].group(3), f"{path}:{number}")
                        px, py = (float(value) / scale for value in fields["place"].groups()[:2])
                        corners = [turn(float(a) / scale, float(b) / scale) for a, b in
                                   (fields["rect"].groups()[:2], fields["rect"].groups()[2:])]
                        layout["pins"][entry["name"]] = {
                            "net": fields["net"].group(1),
                            "direction": fields["direction"].group(1),
                            "centre": (px + sum(point[0] for point in corners) / 2, py + sum(point[1] for point in corners) / 2),
                        }
                    entry = None

            elif section in ("SPECIALNETS", "NETS"):
                if text.startswith("- "):
                    name, _, rest = text[2:].partition(" ")
                    entry = {"name": name, "joins": []}
                    collecting = True
                else:
                    rest = text
                if entry and collecting:
                    cut = re.search(r"(?:^|\s)\+\s|;", rest)
                    entry["joins"] += re.findall(r"\( (\S+) (\S+) \)", rest[:cut.start()] if cut else rest)
                    collecting = cut is None
                if entry and text.endswith(";") and not collecting:
                    for owner, pin in entry["joins"]:
                        if owner == "*":
                            layout["wildcards"][pin] = entry["name"]
                        elif owner == "PIN" or owner in layout["pads"] or owner in layout["bonds"]:
                            layout["joins"].setdefault(entry["name"], set()).add((owner, pin))
                            layout["nets"][(owner, pin)] = entry["name"]
                    entry = None

    if layout["die"] is None or scale is None:
        raise Failure(f"{path}: no die area or units")
    if section is not None:
        raise Failure(f"{path}: section {section} has no end")
    return layout


# checks

def same(a, b):
    return abs(a - b) < 1e-6


def gaps_to_die(box, die):
    x0, y0, x1, y1 = box
    return {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}


def edge_of(pad, die):
    gaps = gaps_to_die(pad["box"], die)
    nearest = min(gaps.values())
    edges = [edge for edge in EDGES if same(gaps[edge], nearest)]
    return edges[0] if len(edges) == 1 else None


def across_and_along(point, edge):
    # the coordinate across the edge, then the one along it
    x, y = point
    return (x, y) if edge in ("west", "east") else (y, x)


def distances(values):
    return " and ".join(f"{value:g}" for value in sorted({round(value, 3) for value in values}))


def ring_order(pad):
    x0, y0, x1, y1 = pad["box"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    return {"west": (0, -y), "south": (1, x), "east": (2, y), "north": (3, -x)}[pad["edge"]]


def along_edge(pad):
    # south to north on the west and east edges, west to east on the north and south edges
    x0, y0, x1, y1 = pad["box"]
    return (y0 + y1) / 2 if pad["edge"] in ("west", "east") else (x0 + x1) / 2


def check(layout, macros, ports, pad_cells, supplies):
    problems = []
    die = layout["die"]
    pads = layout["pads"]
    bonds = layout["bonds"]

    # pad cells, each with its bond side towards the nearest die edge
    for name, pad in pads.items():
        pad["edge"] = edge_of(pad, die)
        width = pad["size"][0]
        bx, by = pad["to_die"](width / 2, 0)
        x0, y0, x1, y1 = pad["box"]
        facing = {"west": same(bx, x0), "south": same(by, y0), "east": same(bx, x1), "north": same(by, y1)}
        if pad["edge"] is None:
            problems.append(f"{name}: not nearer one die edge than the others")
        elif not facing[pad["edge"]]:
            problems.append(f"{name}: its bond side faces the core")
            pad["edge"] = None
        else:
            pad["inset"] = gaps_to_die(pad["box"], die)[pad["edge"]]
            if pad["inset"] < SEAL_RING_METAL[1]:
                problems.append(f"{name}: {pad['inset']:g} um from the die edge, within the seal ring")

    # a bond pad in front of every pad cell, on the net of the pad pin it abuts
    for name, pad in sorted(pads.items()):
        bond_name = "IO_BOND_" + name
        bond = bonds.get(bond_name)
        if bond is None:
            problems.append(f"{name}: no bond pad {bond_name}")
            continue
        pad["bond"] = bond
        bond["pad"] = pad
        sides = macros[pad["master"]]["bond_side"]
        if len(sides) != 1:
            problems.append(f"{name}: cell {pad['master']} has {len(sides)} pins on its bond side, not one")
            continue
        (pad_pin, (low, high)), = sides.items()
        bond_pins = macros[bond["master"]]["pins"]
        if len(bond_pins) != 1:
            problems.append(f"{bond_name}: cell {bond['master']} has {len(bond_pins)} pins, not one")
            continue
        pad_net = layout["nets"].get((name, pad_pin), layout["wildcards"].get(pad_pin))
        bond_net = layout["nets"].get((bond_name, bond_pins[0]), layout["wildcards"].get(bond_pins[0]))
        if pad_net is None or bond_net != pad_net:
            problems.append(f"{bond_name}: pin {bond_pins[0]} on net {bond_net or 'none'}, "
                            f"the pad pin {name}/{pad_pin} on {pad_net or 'none'}")
        if pad["edge"] is None:
            continue
        edge = pad["edge"]
        pin_across, pin_along = across_and_along(pad["to_die"]((low + high) / 2, 0), edge)
        bx0, by0, bx1, by1 = bond["box"]
        centre_across, centre_along = across_and_along(((bx0 + bx1) / 2, (by0 + by1) / 2), edge)
        inner = {"west": bx1, "south": by1, "east": bx0, "north": by0}[edge]
        if not (same(inner, pin_across) and same(centre_along, pin_along)):
            problems.append(f"{bond_name}: not in front of the pad pin of {name}")
        bond["edge"] = edge
        bond["inset"] = gaps_to_die(bond["box"], die)[edge]
        bond["depth"] = (bx1 - bx0) if edge in ("west", "east") else (by1 - by0)
        if bond["inset"] < SEAL_RING_METAL[1]:
            problems.append(f"{bond_name}: {bond['inset']:g} um from the die edge, within the seal ring")
    for bond_name in sorted(set(bonds) - {"IO_BOND_" + name for name in pads}):
        problems.append(f"{bond_name}: a bond pad in front of no pad cell")
    if len(bonds) != 4 * PACKAGE_PINS_PER_SIDE:
        problems.append(f"{len(bonds)} bond pads, the package bonds {4 * PACKAGE_PINS_PER_SIDE}")
    for group, items in (("pad cells", pads), ("bond pads", bonds)):
        insets = [item["inset"] for item in items.values() if "inset" in item]
        if len({round(inset, 3) for inset in insets}) > 1:
            problems.append(f"{group} stand {distances(insets)} um from the die edge, not all at one distance")
    masters = {bond["master"] for bond in bonds.values()}
    if len(masters) > 1:
        problems.append(f"bond pads of the cells {', '.join(sorted(masters))}, not of one")

    # signal pads against the pin table
    known = set()
    for port in ports:
        name, instance = port["name"], port["instance"]
        known.add(instance)
        pin = layout["pins"].get(name)
        if pin is None:
            problems.append(f"missing port {name}: no pin in the layout")
            continue
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(pin["direction"], pin["direction"].lower())
        if direction != port["direction"]:
            problems.append(f"{name}: direction {pin['direction']} in the layout, {port['direction']} in the pin table")
        pad = pads.get(instance)
        if pad is None:
            problems.append(f"{name}: no pad {instance} in the layout")
            continue
        port["pad"] = pad
        pad["port"] = port
        if pad["master"] != pad_cells[port["direction"]]:
            problems.append(f"{instance}: cell {pad['master']}, the pin table gives {pad_cells[port['direction']]}")
        if (instance, "pad") not in layout["joins"].get(pin["net"], set()) or ("PIN", name) not in layout["joins"].get(pin["net"], set()):
            problems.append(f"{name}: net {pin['net']} does not join the pin to {instance}/pad")
        px, py = pin["centre"]
        if "bond" in pad:
            x0, y0, x1, y1 = pad["bond"]["box"]
            if not (x0 <= px <= x1 and y0 <= py <= y1):
                problems.append(f"{name}: pin at ({px:.1f}, {py:.1f}) lies outside its bond pad")
        if pad["edge"] and pad["edge"] != port["edge"]:
            problems.append(f"{name}: pad on the {pad['edge']} edge, the pin table gives {port['edge']}")

    for name in sorted(set(layout["pins"]) - {port["name"] for port in ports}):
        problems.append(f"extra port {name} in the layout, not in the pin table")

    for edge in EDGES:
        wanted = [port["instance"] for port in ports if port["edge"] == edge and port.get("pad") and port["pad"]["edge"] == edge]
        placed = sorted(wanted, key=lambda name: along_edge(pads[name]))
        if placed != wanted:
            first = next(index for index, (a, b) in enumerate(zip(placed, wanted)) if a != b)
            problems.append(f"{edge} edge: signal pad {first + 1} along the edge is {placed[first]}, "
                            f"where the pin table puts {wanted[first]}")

    # supply pads against the supply table
    counts = {edge: dict.fromkeys(SUPPLY_CELLS, 0) for edge in EDGES}
    for name, pad in sorted(pads.items()):
        if name in known:
            continue
        supply = re.fullmatch(r"u_pad_(vdd|vss|iovdd|iovss)_([wsen])\d+", name)
        if not supply:
            problems.append(f"{name}: a pad named after no port and no supply")
            continue
        kind = supply.group(1).upper()
        pad["supply"] = kind
        if pad["master"] != SUPPLY_CELLS[kind]:
            problems.append(f"{name}: cell {pad['master']} on a {kind} pad")
        net = layout["wildcards"].get(supply.group(1))
        if net != kind:
            problems.append(f"{name}: its {supply.group(1)} pin is on net {net}, not {kind}")
        if pad["edge"] and EDGE_LETTERS[supply.group(2)] != pad["edge"]:
            problems.append(f"{name}: named for the {EDGE_LETTERS[supply.group(2)]} edge, placed on the {pad['edge']}")
        if pad["edge"]:
            counts[pad["edge"]][kind] += 1
    for edge in EDGES:
        for kind in SUPPLY_CELLS:
            if counts[edge][kind] != supplies[edge][kind]:
                problems.append(f"{edge} edge: {counts[edge][kind]} {kind} pads, the supply table gives {supplies[edge][kind]}")

    # the package pinout
    for edge in EDGES:
        count = sum(1 for pad in pads.values() if pad["edge"] == edge)
        if count != PACKAGE_PINS_PER_SIDE:
            problems.append(f"{edge} edge: {count} pads, the package has {PACKAGE_PINS_PER_SIDE} pins a side")
    return problems


# outputs

def function_of(pad):
    if "supply" in pad:
        return SUPPLY_FUNCTIONS[pad["supply"]]
    for pattern, text in FUNCTIONS:
        match = re.fullmatch(pattern, pad["port"]["name"])
        if match:
            return text.format(*(group.upper() for group in match.groups()))
    raise Failure(f"no function is known for port {pad['port']['name']}")


def number(value):
    return f"{value:,.1f}"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell if cell else ("   * -" if index == 0 else "     -"))
    return lines + [""]


def length(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def outline_text(die):
    width, height = die[2] - die[0], die[3] - die[1]
    shape = f"{length(width)} um square" if same(width, height) else f"{length(width)} by {length(height)} um"
    return f"The sawn die is {shape}, an area of {width * height:,.0f} um2."


def write_rst(path, command, numbered, layout, opening, picture):
    die = layout["die"]
    pitches = sorted({abs(round(along_edge(b) - along_edge(a), 3)) for a, b in zip(numbered, numbered[1:]) if a["edge"] == b["edge"]})
    width, depth = numbered[0]["size"]
    pad_inset = numbered[0]["inset"]
    bond = numbered[0]["bond"]
    signals = sum(1 for pad in numbered if "port" in pad)

    rows = []
    for index, pad in enumerate(numbered, 1):
        x0, y0, x1, y1 = pad["box"]
        bx0, by0, bx1, by1 = pad["bond"]["box"]
        if "port" in pad:
            name, direction, supply = f"``{pad['port']['name']}``", pad["port"]["direction"], "IOVDD"
        else:
            name, direction, supply = pad["supply"], "supply", pad["supply"]
        rows.append([str(index), name, f"``{pad['instance']}``", f"``{pad['master']}``", pad["edge"],
                     number((x0 + x1) / 2 - die[0]), number((y0 + y1) / 2 - die[1]),
                     number((bx0 + bx1) / 2 - die[0]), number((by0 + by1) / 2 - die[1]),
                     direction, function_of(pad), supply])

    pins = []
    for index, pad in enumerate(numbered, 1):
        name = f"``{pad['port']['name']}``" if "port" in pad else pad["supply"]
        pins.append([str(index), str(index), name])

    relative = os.path.relpath(picture, os.path.dirname(path))
    lines = [
        f".. Generated from the layout by {command}",
        "",
        "====",
        "Pads",
        "====",
        "",
        f"Taranto-OCM has {len(numbered)} pads, {len(numbered) // 4} on each edge of the die: "
        f"{signals} signal pads and {len(numbered) - signals} supply pads.",
        outline_text(die),
        f"The kit's seal ring lies inside the die, with its boundary on the die edge and its passivation and metal "
        f"rings from {SEAL_RING_METAL[0]:g} to {SEAL_RING_METAL[1]:g} um inside the edge.",
        f"The bond pads stand from {length(bond['inset'])} to {length(bond['inset'] + bond['depth'])} um inside the die "
        f"edge, and every pad cell, {width:g} um wide and {depth:g} um deep, stands from {length(pad_inset)} to "
        f"{length(pad_inset + depth)} um inside it, behind its bond pad.",
        "Each bond pad is centred on the pad pin that it abuts and is on that pin's net, which is the port's net for "
        "a signal pad and the supply for a supply pad.",
        f"The passivation opening of a bond pad is {length(opening[2] - opening[0])} um square and centred on it.",
        f"The pads of an edge lie at a pitch of {' or '.join(f'{pitch:g}' for pitch in pitches)} um, "
        "because each position is rounded to the 1 um pad site.",
        "",
        "The pads are numbered counter-clockwise in the top view, as the package pins are.",
        f"Pad 1 is the northmost pad of the west edge, pads 1 to {PACKAGE_PINS_PER_SIDE} run north to south "
        f"on the west edge, {PACKAGE_PINS_PER_SIDE + 1} to {2 * PACKAGE_PINS_PER_SIDE} west to east on the south edge, "
        f"{2 * PACKAGE_PINS_PER_SIDE + 1} to {3 * PACKAGE_PINS_PER_SIDE} south to north on the east edge and "
        f"{3 * PACKAGE_PINS_PER_SIDE + 1} to {4 * PACKAGE_PINS_PER_SIDE} east to west on the north edge.",
        "Coordinates are in um from the southwest corner of the sawn die.",
        "The x and y columns give the centre of the pad cell, and bond x and bond y the centre of its bond pad and "
        "passivation opening.",
        "Signal pads switch at the I/O supply and meet the core at VDD, and every pad cell joins the four rails of the "
        "pad ring by abutment.",
        "",
    ]
    lines += list_table("Pads", [5, 15, 18, 17, 7, 8, 8, 8, 8, 6, 20, 7],
                        ["pad", "name", "instance", "cell", "edge", "x", "y", "bond x", "bond y", "dir", "function",
                         "supply"], rows)
    lines += [
        "Bonding",
        "=======",
        "",
        f"The chip sits in a {len(numbered)}-pin quad package with {PACKAGE_PINS_PER_SIDE} pins on each side, "
        "numbered counter-clockwise from pin 1 at the top of the left side, and package pin n is bonded to pad n.",
        "The north edge of the die faces the side of the package that carries pins "
        f"{3 * PACKAGE_PINS_PER_SIDE + 1} to {4 * PACKAGE_PINS_PER_SIDE}.",
        "",
        f".. image:: {relative}",
        "   :width: 640",
        "",
        "The diagram is generated with the table by ``scripts/pad_table.py``, which draws it with KLayout's layout and "
        "view modules.",
        "The die, the seal ring, the pad cells and the bond pads are to scale, and the package outline is schematic.",
        "The drawing's font has capitals only, so the names appear in upper case.",
        "Each wire runs from the centre of its bond pad to its lead.",
        "",
    ]
    lines += list_table("Package pins", [20, 20, 60], ["package pin", "pad", "name"], pins)
    with open(path, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")


# bonding diagram

# the view paints the last layer on top
COLOURS = {
    "die": 0xf2f2f2,
    "seal": 0x9e9e9e,
    "bond": 0xd4af37,
    "lead": 0xd5dde1,
    "wire": 0x455a64,
    "in": 0x66bb6a,
    "out": 0xffa726,
    "VDD": 0xef5350,
    "VSS": 0x42a5f5,
    "IOVDD": 0xab47bc,
    "IOVSS": 0x26c6da,
    "body": 0x37474f,
    "text": 0x000000,
}
KINDS = ("in", "out", "VDD", "VSS", "IOVDD", "IOVSS", "bond", "seal")


def draw(path, numbered, layout):
    import klayout.db as db
    import klayout.lay as lay

    die = layout["die"]
    side = die[2] - die[0]
    body = 1250.0
    lead_out = 250.0
    lead_in = 450.0
    corner_clear = 560.0
    lead_pitch = (side + 2 * body - 2 * corner_clear) / PACKAGE_PINS_PER_SIDE
    lead_width = 0.5 * lead_pitch

    drawing = db.Layout()
    drawing.dbu = 0.01
    top = drawing.create_cell("bonding")
    layers = {name: drawing.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    font = db.TextGenerator.default_generator()

    def box(x0, y0, x1, y1):
        return db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def shape(layer, item):
        top.shapes(layers[layer]).insert(item)

    def label(text, height, x, y, vertical=False, align="centre"):
        # the font cell is 0.6 x 0.8 at magnification 1, with capitals 0.7 high
        region = font.text(text, drawing.dbu, height / 0.7)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        extent = region.bbox()
        anchor = {"centre": extent.center().x, "left": extent.left, "right": extent.right}[align]
        region.move(round(x / drawing.dbu) - anchor, round(y / drawing.dbu) - extent.center().y)
        top.shapes(layers["text"]).insert(region)

    # die, seal ring and package body
    shape("die", box(*die))
    low, high = SEAL_RING_METAL
    ring = db.DPolygon(box(die[0] + low, die[1] + low, die[2] - low, die[3] - low))
    ring.insert_hole(box(die[0] + high, die[1] + high, die[2] - high, die[3] - high))
    shape("seal", ring)
    outline = db.DPolygon(box(die[0] - body, die[1] - body, die[2] + body, die[3] + body))
    outline.insert_hole(box(die[0] - body + 8, die[1] - body + 8, die[2] + body - 8, die[3] + body - 8))
    shape("body", outline)
    shape("body", db.DPolygon.ellipse(box(die[0] - body + 90, die[3] + body - 90, die[0] - body + 210, die[3] + body - 210), 32))
    label("pin 1", 45, die[0] - body + 240, die[3] + body - 150, align="left")
    label("N", 120, (die[0] + die[2]) / 2, die[3] + body + lead_out + 260)

    for index, pad in enumerate(numbered):
        edge = pad["edge"]
        kind = pad["port"]["direction"] if "port" in pad else pad["supply"]
        name = pad["port"]["name"] if "port" in pad else pad["supply"]
        shape(kind, box(*pad["box"]))
        x0, y0, x1, y1 = pad["box"]
        label(str(index + 1), 48, (x0 + x1) / 2, (y0 + y1) / 2, vertical=edge in ("north", "south"))

        # lead positions run counter-clockwise from the top of the west side
        step = corner_clear + (index % PACKAGE_PINS_PER_SIDE + 0.5) * lead_pitch
        if edge == "west":
            along = die[3] + body - step
            inner, outer = (die[0] - body + lead_in, along), (die[0] - body - lead_out, along)
            lead = box(outer[0], along - lead_width / 2, inner[0], along + lead_width / 2)
        elif edge == "south":
            along = die[0] - body + step
            inner, outer = (along, die[1] - body + lead_in), (along, die[1] - body - lead_out)
            lead = box(along - lead_width / 2, outer[1], along + lead_width / 2, inner[1])
        elif edge == "east":
            along = die[1] - body + step
            inner, outer = (die[2] + body - lead_in, along), (die[2] + body + lead_out, along)
            lead = box(inner[0], along - lead_width / 2, outer[0], along + lead_width / 2)
        else:
            along = die[2] + body - step
            inner, outer = (along, die[3] + body - lead_in), (along, die[3] + body + lead_out)
            lead = box(along - lead_width / 2, inner[1], along + lead_width / 2, outer[1])
        shape("lead", lead)
        bond = box(*pad["bond"]["box"])
        shape("bond", bond)
        shape("wire", db.DPath([bond.center(), db.DPoint(*inner)], 7.0).polygon())
        shape("wire", db.DPolygon.ellipse(bond.enlarged(-20, -20), 24))

        # name along the lead, pin number beyond its outer end
        middle = ((inner[0] + outer[0]) / 2, (inner[1] + outer[1]) / 2)
        label(name, 42, *middle, vertical=edge in ("north", "south"))
        beyond = {"west": (-1, 0), "south": (0, -1), "east": (1, 0), "north": (0, 1)}[edge]
        label(str(index + 1), 55, outer[0] + beyond[0] * 110, outer[1] + beyond[1] * 70)

    # legend below the package
    legend_y = die[1] - body - lead_out - 330
    x = die[0] - body
    for kind in KINDS:
        shape(kind, box(x, legend_y - 40, x + 80, legend_y + 40))
        text = {"in": "input", "out": "output", "bond": "bond pad", "seal": "seal ring"}.get(kind, kind)
        label(text, 55, x + 120, legend_y, align="left")
        x += 200 + 45 * len(text)
    label("top view", 55, die[2] + body, legend_y, align="right")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(drawing, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for name in COLOURS:
        properties = lay.LayerProperties()
        properties.source = f"{list(COLOURS).index(name) + 1}/0@{index + 1}"
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name] if name not in ("die", "lead") else 0x78909c
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 60
    extent = db.DBox(die[0] - body - lead_out - 250 - margin, legend_y - 120 - margin,
                     die[2] + body + lead_out + 250 + margin, die[3] + body + lead_out + 400 + margin)
    pixels = 2000
    view.save_image_with_options(path, pixels, round(pixels * extent.height() / extent.width()), 0, 1, 0, extent, False)


def main():
    parser = argparse.ArgumentParser(description="pad table and bonding diagram from the final layout")
    parser.add_argument("--def", dest="layout", default="build/flow/final/taranto_ocm.def")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--gds-dir")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--rst")
    parser.add_argument("--picture")
    options = parser.parse_args()
    if bool(options.rst) != bool(options.picture):
        parser.error("--rst and --picture go together")
    if (options.lef is None or options.gds_dir is None) and "FLOW_HOME" not in os.environ:
        parser.error("no --lef or --gds-dir given and FLOW_HOME is not set")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    lefs = options.lef or [os.path.join(platform, "lef", name) for name in ("sg13g2_io.lef", "bondpad_70x70.lef")]
    gds_dir = options.gds_dir or os.path.join(platform, "gds")

    try:
        for path in [options.layout, options.interface] + lefs:
            if not os.path.isfile(path):
                raise Failure(f"no file {path}")
        ports, pad_cells, supplies = read_interface(options.interface)
        macros = read_lef(lefs)
        layout = read_def(options.layout, macros)
        problems = check(layout, macros, ports, pad_cells, supplies)

        # passivation opening of the kit's bond pad
        opening = None
        masters = sorted({bond["master"] for bond in layout["bonds"].values()})
        if len(masters) == 1:
            gds = os.path.join(gds_dir, masters[0] + ".gds")
            if not os.path.isfile(gds):
                raise Failure(f"no file {gds}")
            opening = passivation_opening(gds, masters[0])
            width, height = macros[masters[0]]["size"]
            offset = max(abs((opening[0] + opening[2]) / 2 - width / 2), abs((opening[1] + opening[3]) / 2 - height / 2))
            if offset > 0.01 or not same(opening[2] - opening[0], opening[3] - opening[1]):
                problems.append(f"{masters[0]}: passivation opening {opening} is not a square centred on the cell")

        if problems:
            for problem in problems:
                print(f"FAIL pads: {problem}")
            raise Failure(f"{len(problems)} found in {options.layout}")
        numbered = sorted(layout["pads"].values(), key=ring_order)
        print(f"{len(numbered)} pads in {options.layout}: {len(ports)} signal pads agree with the pin table of "
              f"{options.interface}, {len(numbered) - len(ports)} supply pads with its supply table, "
              f"{len(layout['bonds'])} bond pads in front of their pads and on their nets")
        if options.rst:
            command = "``" + shlex.join(["python3", "scripts/pad_table.py"] + sys.argv[1:]) + "``"
            write_rst(options.rst, command, numbered, layout, opening, options.picture)
            draw(options.picture, numbered, layout)
            print(f"wrote {options.rst} and {options.picture} ({os.path.getsize(options.picture):,} bytes)")
    except Failure as failure:
        sys.exit(f"FAIL pads: {failure}")


if __name__ == "__main__":
    main()
