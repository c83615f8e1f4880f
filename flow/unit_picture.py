import argparse
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# drawing order, first at the bottom
UNITS = [
    ("u_front_end_a", "front end A", 0x1f5fa8),
    ("u_front_end_b", "front end B", 0x74aee0),
    ("u_lane_a", "tracking lane A", 0x2a7a2e),
    ("u_lane_b", "tracking lane B", 0x8fcf6c),
    ("u_acquisition", "acquisition", 0xb3261e),
    ("g_correlator", "correlators", 0xf09a8a),
    ("u_loop_unit", "loop unit", 0x7b3fa0),
    ("u_id_decoder", "ID decoder", 0xe0a020),
    ("u_host_interface", "host interface", 0x0f8c8c),
    ("u_clock_reset", "clock and reset", 0xe040a0),
    ("other", "other cells", 0xb4b4b4),
]
FRAME = [
    ("sram", "SRAM", 0xd8dee6),
    ("keepout", "kept-out corner", 0x9a3030),
    ("pad", "pad cells", 0xf2b25c),
    ("corner", "corner cells", 0x8a5a2b),
    ("filler", "pad fillers", 0xd8c3a0),
    ("bond", "bond pads", 0x8c8c3c),
]
OUTLINE = 0x303030
TEXT = 0x000000

LEGEND = [
    ["u_front_end_a", "u_front_end_b", "u_lane_a", "u_lane_b", "u_acquisition", "g_correlator"],
    ["u_loop_unit", "u_id_decoder", "u_host_interface", "u_clock_reset", "other", "scale"],
    ["sram", "keepout", "pad", "corner", "filler", "bond"],
]

SRAM_NAMES = {
    "u_context_a0": "context A0",
    "u_context_a1": "context A1",
    "u_context_b0": "context B0",
    "u_context_b1": "context B1",
    "u_snapshot_a": "snapshot A",
    "u_snapshot_b": "snapshot B",
    "u_results": "results",
}

# Only the flip-flops keep their hierarchical names through synthesis. A combinational cell (named _123_)
# takes the unit that most of its neighbours belong to, over nets of at most this many pins, so that
# clock, reset and scan enable nets, which reach every unit, cast no vote.
VOTE_FANOUT = 24

PIXELS = 880


def fail(message):
    sys.exit("unit picture: " + message)


def read_lefs(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, site = words[1], None
                elif words[0] == "SITE" and len(words) == 2:
                    site, macro = words[1], None
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = site = None
                elif words[0] == "SIZE" and (macro or site):
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes[macro] = size
                    else:
                        sites[site] = size
                elif words[0] == "CLASS" and macro:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes, sites


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    die = None
    units = None
    rows = []
    components = []
    nets = []
    section = None
    statement = ""
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] == "ROW":
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    components.append(statement.strip())
                    statement = ""
            elif section == "NETS":
                # wiring follows the first '+' of a net and is never read
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if net is not None:
                    connections, plus, _ = line.partition("+")
                    for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                        if instance != "PIN":
                            net.append(instance)
                    if plus or ";" in line:
                        net = None
    if units is None or die is None or len(die) < 4:
        fail(f"no UNITS or DIEAREA in {path}")
    if not components:
        fail(f"no components in {path}")

    placed = []
    for text in components:
        found = re.match(r"-\s+(\S+)\s+(\S+)", text)
        where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if not found or not where:
            fail(f"unplaced or unreadable component: {text[:120]}")
        placed.append((found.group(1), found.group(2), int(where.group(1)), int(where.group(2)), where.group(3)))
    return units, die, rows, placed, nets


UNIT_KEYS = {key for key, _, _ in UNITS if key not in ("g_correlator", "other")}


def unit_of(name):
    parts = re.split(r"[./]", name)
    for index, part in enumerate(parts):
        if part == "u_acquisition" and any(later.startswith("g_correlator") for later in parts[index + 1:]):
            return "g_correlator"
        if part in UNIT_KEYS:
            return part
    return None


def assign_units(cells, nets):
    label = {}
    open_cells = set()
    for name, _, kind in cells:
        if kind != "logic":
            continue
        unit = unit_of(name)
        if unit:
            label[name] = unit
        elif re.fullmatch(r"_\d+_", name):
            open_cells.add(name)

    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > VOTE_FANOUT:
            continue
        for member in members:
            if member in open_cells:
                neighbours[member].extend(other for other in members if other != member)

    order = {key: index for index, (key, _, _) in enumerate(UNITS)}
    named = len(label)
    while True:
        found = {}
        for name in sorted(open_cells):
            votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
        if not found:
            break
        label.update(found)
        open_cells.difference_update(found)
    return label, named


def classify(master, classes):
    kind = classes.get(master, "")
    if master.startswith("RM_IHPSG13_"):
        return "sram"
    if kind == "COVER":
        return "bond"
    if kind.startswith("PAD"):
        if "Corner" in master:
            return "corner"
        if kind == "PAD SPACER":
            return "filler"
        return "pad"
    if kind == "CORE SPACER":
        return "spacer"
    if kind.startswith("CORE"):
        return "logic"
    fail(f"no class for master {master}")


def label_region(text, height, centre, dbu):
    # the font's capitals are 0.7 of its line height
    region = db.TextGenerator.default_generator().text(text, dbu, height / 0.7)
    box = region.bbox()
    region.move(round(centre[0] / dbu) - box.center().x, round(centre[1] / dbu) - box.center().y)
    return region


def write_indexed_png(path, pixels):
    height, width = pixels.shape
    colours, indices = numpy.unique(pixels, return_inverse=True)
    if len(colours) > 256:
        fail(f"{len(colours)} colours do not fit a palette")
    palette = b"".join(struct.pack(">I", int(colour))[1:] for colour in colours)
    rows = indices.reshape(height, width).astype(numpy.uint8)
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        picture.write(chunk(b"PLTE", palette))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="layout picture with the standard cells coloured by unit")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    if not os.path.isfile(options.settings):
        fail(f"no settings {options.settings}")
    with open(options.settings) as settings:
        found = re.search(r"^set keepout_side\s+([\d.]+)", settings.read(), re.M)
    if not found:
        fail(f"no keepout_side in {options.settings}")
    keepout_side = float(found.group(1))

    sizes, classes, sites = read_lefs(options.lef)
    units, die, rows, placed, nets = read_def(options.layout)
    dbu = 1.0 / units

    cells = []
    for name, master, x, y, orient in placed:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        cells.append((name, master, classify(master, classes)))
    label, named = assign_units(cells, nets)

    drawing = db.Layout()
    drawing.dbu = dbu
    top = drawing.create_cell("units")
    keys = [key for key, _, _ in UNITS] + [key for key, _, _ in FRAME] + ["outline", "cover", "text"]
    layers = {key: drawing.layer(index + 1, 0) for index, key in enumerate(keys)}

    # cells
    counts = collections.Counter()
    srams = []
    for (name, master, x, y, orient), (_, _, kind) in zip(placed, cells):
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if kind == "spacer":
            continue
        if kind == "logic":
            kind = label.get(name, "other")
        elif kind == "sram":
            srams.append((name, box))
        counts[kind] += 1
        top.shapes(layers[kind]).insert(box)

    # die, core and kept-out corner
    if not rows:
        fail("no rows to give the core")
    site_height = {site: round(size[1] * units) for site, size in sites.items()}
    if any(row[0] not in site_height for row in rows):
        fail("row site missing from the LEFs")
    core = db.Box(min(row[1] for row in rows), min(row[2] for row in rows),
                  max(row[1] + row[3] * row[5] for row in rows), max(row[2] + site_height[row[0]] for row in rows))
    die_box = db.Box(die[0], die[1], die[2], die[3])
    side = round(keepout_side * units)
    keepout = db.Box(core.right - side, core.top - side, core.right, core.top)
    top.shapes(layers["keepout"]).insert(keepout)
    for box in (die_box, core):
        top.shapes(layers["outline"]).insert(db.Region(box) - db.Region(box.enlarged(-round(2 * units))))

    # labels
    text = db.Region()
    for name, box in srams:
        parts = re.split(r"[./]", name)
        title = next((SRAM_NAMES[part] for part in parts if part in SRAM_NAMES), parts[-2] if len(parts) > 1 else name)
        text += label_region(title, 46.0, (box.center().x * dbu, box.center().y * dbu), dbu)
    centre = (keepout.center().x * dbu, keepout.center().y * dbu)
    words = label_region("kept out", 40.0, centre, dbu)
    top.shapes(layers["cover"]).insert(words.bbox().enlarged(round(12 * units)))
    text += words

    # legend below the die, read down each column
    die_side = (die[2] - die[0]) * dbu
    margin = 0.02 * die_side
    letter = 0.0195 * die_side
    swatch = 2.0 * letter
    entry = 2.9 * letter
    column_width = (die_side + 2 * margin) / len(LEGEND)
    titles = {key: title for key, title, _ in UNITS + FRAME}
    legend_top = die[1] * dbu - 1.5 * margin
    for column, keys_down in enumerate(LEGEND):
        left = die[0] * dbu - margin + column * column_width + 0.5 * letter
        for row, key in enumerate(keys_down):
            y = legend_top - (row + 0.5) * entry
            if key == "scale":
                bar = 500.0
                top.shapes(layers["outline"]).insert(db.DBox(left, y + 0.05 * swatch, left + bar, y + 0.35 * swatch).to_itype(dbu))
                words = label_region(f"{bar:.0f} um", letter, (0, y - 0.45 * swatch), dbu)
                words.move(round(left / dbu) - words.bbox().left, 0)
                text += words
                continue
            top.shapes(layers[key]).insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2).to_itype(dbu))
            words = label_region(titles[key], letter, (0, y), dbu)
            words.move(round((left + swatch + 0.6 * letter) / dbu) - words.bbox().left, 0)
            text += words
    top.shapes(layers["text"]).insert(text)
    legend_bottom = legend_top - max(len(keys_down) for keys_down in LEGEND) * entry

    # later layers paint over earlier ones
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    hatch = view.add_stipple("hatch", [3 << (row % 12) | 3 >> (12 - row % 12) for row in range(12)], 12)
    index = view.show_layout(drawing, False)
    view.active_cellview().cell = top
    view.clear_layers()
    colours = {key: colour for key, _, colour in UNITS + FRAME}
    colours.update(outline=OUTLINE, cover=0xffffff, text=TEXT)
    for number, key in enumerate(keys):
        properties = lay.LayerProperties()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0
        properties.width = 1
        if key == "keepout":
            properties.dither_pattern = hatch
            properties.width = 2
        elif key in ("sram", "bond", "pad", "corner"):
            properties.frame_color = OUTLINE
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    extent = db.DBox(die[0] * dbu - margin, legend_bottom - margin, die[2] * dbu + margin, die[3] * dbu + margin)
    height = round(PIXELS * extent.height() / extent.width())
    buffer = view.get_pixels_with_options(PIXELS, height, 0, 1, 0, extent)
    # the buffer's bytes start with its width and height
    pixels = numpy.frombuffer(buffer.to_bytes(), dtype="<u4")[2:].reshape(height, PIXELS) & 0xffffff
    write_indexed_png(options.output, pixels)

    inferred = sum(counts[key] for key, _, _ in UNITS if key != "other") - named
    print(f"{len(placed)} components, {named} cells named by unit, {inferred} placed in a unit by their nets")
    print(f"core ({core.left * dbu:.2f} {core.bottom * dbu:.2f}) ({core.right * dbu:.2f} {core.top * dbu:.2f}), "
          f"kept out from ({keepout.left * dbu:.2f} {keepout.bottom * dbu:.2f})")
    for key, title, _ in UNITS + FRAME:
        if key != "keepout":
            print(f"  {title:16} {counts[key]:6}")
    print(f"wrote {options.output} ({PIXELS} x {height}, {os.path.getsize(options.output):,} bytes)")


if __name__ == "__main__":
    main()
