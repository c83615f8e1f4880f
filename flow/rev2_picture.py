import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import fail, label_region, read_def, read_lefs, write_indexed_png  # noqa: E402

# drawing order, first at the bottom
KINDS = [
    ("kept", "cells of the base", 0xd4d4d4),
    ("sram", "SRAM", 0xa9b6c6),
    ("left", "spares and ties left in the island", 0xf2b8b0),
    ("joined", "cells of the base that the change joins", 0x1f5fa8),
    ("used", "spares used", 0xc0201a),
    ("Metal1", "Metal1", 0x505050),
    ("Metal2", "Metal2", 0x1f9e3a),
    ("Metal3", "Metal3", 0x8a3fc0),
    ("Metal4", "Metal4", 0xe09a00),
    ("Metal5", "Metal5", 0x008c9c),
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIXELS = 880
MARGIN = 12.0
ZOOM_MARGIN = 4.0
# drawn width of a wire, um, so that it shows at each panel's scale, and the side of a via in the zoom
WIRE = 1.2
ZOOM_WIRE = 0.3
ZOOM_VIA = 0.45
# height of the cell labels in the zoom, um
LABEL = 0.75


def plain(name):
    return name.replace("\\", "")


def short_name(name):
    """A register's name without its hierarchy and synthesis suffix, or a gate's own name."""
    found = re.fullmatch(r"(?:[\w.]+\.)?(\w+(?:\[\d+\])*)(?:\$\w+)?", name)
    return found.group(1) if found else name


def read_change(path):
    if not os.path.isfile(path):
        fail(f"no change listing {path}")
    pins = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[0] not in ("create", "connect"):
            fail(f"unparsed line in {path}: {line.strip()}")
        if fields[0] == "connect":
            words = fields[1].split()
            if len(words) != 2:
                fail(f"unparsed line in {path}: {line.strip()}")
            pins.append((plain(words[0]), words[1], plain(fields[2])))
    return pins


def read_wires(path, wanted):
    """Routed wires of the wanted nets, as (layer, box) in database units, with the vias as squares on the lower
    layer's name."""
    wires = {}
    inside = False
    statement = None
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = plain(stripped[2:].split()[0])
                statement = [] if name in wanted else None
                if statement is not None:
                    wires[name] = statement
            if statement is not None:
                statement.append(stripped)
                if stripped.endswith(";"):
                    statement = None
    shapes = {}
    for name, lines in wires.items():
        text = " ".join(lines)
        routed = text.find("+ ROUTED")
        if routed < 0:
            fail(f"net {name} has no routed wire")
        text = text[routed + len("+ ROUTED"):].split(" + ")[0].rstrip(" ;")
        found = []
        for piece in re.split(r"\bNEW\b", text):
            tokens = re.findall(r"\(|\)|[^\s()]+", piece)
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    if len(values) == 4 and points and tokens[index - 1] == "RECT":
                        x, y = points[-1]
                        dx0, dy0, dx1, dy1 = (int(value) for value in values)
                        found.append((layer, db.Box(x + dx0, y + dy0, x + dx1, y + dy1)))
                    elif len(values) in (2, 3):
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                    else:
                        fail(f"unparsed wire of {name}: {piece.strip()}")
                    index = end + 1
                    continue
                if token not in ("RECT", "TAPER", "VIRTUAL") and points:
                    found.append(("via", db.Box(points[-1][0], points[-1][1], points[-1][0], points[-1][1])))
                index += 1
            for start, end in zip(points, points[1:]):
                found.append((layer, db.Box(min(start[0], end[0]), min(start[1], end[1]),
                                            max(start[0], end[0]), max(start[1], end[1]))))
        shapes[name] = found
    missing = sorted(wanted - set(shapes))
    if missing:
        fail(f"nets not in {path}: {', '.join(missing[:5])}")
    return shapes


def main():
    parser = argparse.ArgumentParser(description="picture of the nets that revision 2 reroutes over the base")
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the change routes, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    sizes, classes, _ = read_lefs(options.lef)
    units, _, _, base_cells, _ = read_def(options.base)
    final_units, _, _, final_cells, _ = read_def(options.final)
    if units != final_units:
        fail("the two DEFs have different units")
    dbu = 1.0 / units
    if not os.path.isfile(options.nets):
        fail(f"no net list {options.nets}")
    wanted = {plain(line.strip()) for line in open(options.nets) if line.strip()}
    if not wanted:
        fail(f"no nets in {options.nets}")
    wires = read_wires(options.final, wanted)
    change = read_change(options.change)

    before = {plain(name): (master, x, y, orient) for name, master, x, y, orient in base_cells}
    after = {plain(name): (master, x, y, orient) for name, master, x, y, orient in final_cells}
    if before != after:
        fail("the cells of the two DEFs differ")
    used = {cell for cell, _, _ in change if cell.startswith("spare_")}
    joined = {cell for cell, _, _ in change if not cell.startswith("spare_")}
    islands = {cell.split("_")[1] for cell in used}
    if not used:
        fail("the change uses no spare")

    def box_of(master, x, y, orient):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    extent = db.Box()
    for shapes in wires.values():
        for _, box in shapes:
            extent += box
    for name in used | joined:
        extent += box_of(*after[name])
    extent = extent.enlarged(round(MARGIN * units))
    island = db.Box()
    for name, cell in after.items():
        if re.fullmatch(r"spare_(\d+)_\w+_\d+", name) and name.split("_")[1] in islands:
            island += box_of(*cell)
    island = island.enlarged(round(ZOOM_MARGIN * units))

    drawing = db.Layout()
    drawing.dbu = dbu
    top = drawing.create_cell("rev2")
    whole = drawing.create_cell("whole")
    zoom = drawing.create_cell("zoom")
    keys = [key for key, _, _ in KINDS] + ["via", "outline", "backing", "text"]
    layers = {key: drawing.layer(index + 1, 0) for index, key in enumerate(keys)}
    counts = {key: 0 for key in keys}
    labels = []
    for name, (master, x, y, orient) in after.items():
        if master.startswith(("sg13g2_fill", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_IOPad")):
            continue
        box = box_of(master, x, y, orient)
        if not box.overlaps(extent):
            continue
        if name in used:
            kind = "used"
            labels.append((name.split("_", 2)[2].replace("_", " "), box))
        elif name in joined:
            kind = "joined"
            labels.append((short_name(name), box))
        elif re.fullmatch(r"spare_(\d+)_\w+_\d+", name) and name.split("_")[1] in islands:
            kind = "left"
        elif classes.get(master, "").startswith("BLOCK"):
            kind = "sram"
        else:
            kind = "kept"
        counts[kind] += 1
        whole.shapes(layers[kind]).insert(box & extent)
        if box.overlaps(island):
            # a hair smaller, so that abutting cells show apart in the zoom
            zoom.shapes(layers[kind]).insert(box.enlarged(-round(0.06 * units)) & island)
    for shapes in wires.values():
        for layer, box in shapes:
            if layer == "via":
                if box.overlaps(island):
                    zoom.shapes(layers["via"]).insert(box.enlarged(round(ZOOM_VIA * units / 2)))
                continue
            if layer not in LAYERS:
                fail(f"wire on {layer}, which the picture does not draw")
            counts[layer] += 1
            whole.shapes(layers[layer]).insert(box.enlarged(round(WIRE * units / 2)))
            if box.overlaps(island):
                zoom.shapes(layers[layer]).insert(box.enlarged(round(ZOOM_WIRE * units / 2)) & island)
    # each label above its cell, or below it where that would cover another label or leave the zoom
    label_text = db.Region()
    backing = db.Region()
    for title, box in sorted(labels, key=lambda label: -label[1].top):
        if not box.inside(island):
            continue
        for y in (box.top * dbu + 0.9 * LABEL, box.bottom * dbu - 0.9 * LABEL):
            words = label_region(title, LABEL, (box.center().x * dbu, y), dbu)
            back = db.Region(words.bbox().enlarged(round(0.15 * units)))
            if (back & backing).is_empty() and words.bbox().inside(island):
                break
        label_text += words
        backing += back
    zoom.shapes(layers["backing"]).insert(backing)
    zoom.shapes(layers["text"]).insert(label_text)
    whole.shapes(layers["outline"]).insert(db.Region(extent) - db.Region(extent.enlarged(-round(0.5 * units))))
    whole.shapes(layers["outline"]).insert(db.Region(island) - db.Region(island.enlarged(-round(0.8 * units))))
    zoom.shapes(layers["outline"]).insert(db.Region(island) - db.Region(island.enlarged(-round(0.2 * units))))

    # the zoom beside the whole area, as wide, top edges in line
    gap = 0.06 * extent.width() * dbu
    magnification = extent.width() / island.width()
    shift = db.DVector(extent.right * dbu + gap - island.left * dbu * magnification,
                       extent.top * dbu - island.top * dbu * magnification)
    top.insert(db.DCellInstArray(whole.cell_index(), db.DTrans()))
    top.insert(db.DCellInstArray(zoom.cell_index(), db.DCplxTrans(magnification, 0, False, shift)))
    right = extent.right * dbu + gap + extent.width() * dbu
    bottom = min(extent.bottom * dbu, extent.top * dbu - island.height() * dbu * magnification)

    # titles over the panels and the legend under them
    width = right - extent.left * dbu
    letter = 0.0085 * width
    text = db.Region()
    title_y = extent.top * dbu + 1.6 * letter
    for left, title in ((extent.left * dbu, f"the {len(wires)} nets that the change routes"),
                        (extent.right * dbu + gap, f"island {', '.join(sorted(islands))}, {magnification:.1f} times larger")):
        words = label_region(title, letter, (0, title_y), dbu)
        words.move(round(left / dbu) - words.bbox().left, 0)
        text += words
    swatch = 1.6 * letter
    legend_top = bottom - 1.5 * letter
    rows = 5
    for index, (key, title, _) in enumerate(KINDS):
        column, row = index // rows, index % rows
        left = extent.left * dbu + column * width / 2
        y = legend_top - (row + 0.5) * 2.4 * letter
        top.shapes(layers[key]).insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2).to_itype(dbu))
        label = f"{title} ({counts[key]})" if key not in LAYERS else f"{title} wires"
        words = label_region(label, letter, (0, y), dbu)
        words.move(round((left + swatch + 0.6 * letter) / dbu) - words.bbox().left, 0)
        text += words
    top.shapes(layers["text"]).insert(text)
    legend_bottom = legend_top - rows * 2.4 * letter

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(drawing, False)
    view.active_cellview().cell = top
    view.clear_layers()
    colours = {key: colour for key, _, colour in KINDS}
    colours.update(via=0x000000, outline=0x303030, backing=0xffffff, text=0x000000)
    for number, key in enumerate(keys):
        properties = lay.LayerProperties()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    area = db.DBox(extent.left * dbu - letter, legend_bottom - letter, right + letter, title_y + 1.5 * letter)
    height = round(PIXELS * area.height() / area.width())
    buffer = view.get_pixels_with_options(PIXELS, height, 0, 1, 0, area)
    pixels = numpy.frombuffer(buffer.to_bytes(), dtype="<u4")[2:].reshape(height, PIXELS) & 0xffffff
    write_indexed_png(options.output, pixels)
    print(f"{len(wires)} nets, {len(used)} spares used, {len(joined)} cells of the base joined, area "
          f"({extent.left * dbu:.1f} {extent.bottom * dbu:.1f}) ({extent.right * dbu:.1f} {extent.top * dbu:.1f}) um")
    print(f"wrote {options.output} ({PIXELS} x {height})")


if __name__ == "__main__":
    main()
