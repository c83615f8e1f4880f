# Density fill in tiles, drawn flat into the top cell on each layer's fill datatype. Sizes and spacings keep
# to the kit's fill rules. The die is filled window by window, which keeps each step small.
import os
import re

import pya

layout = pya.Layout()
layout.read(os.environ["FILL_INPUT"])
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def box_of(x0, y0, x1, y1):
    return pya.Box(microns(x0), microns(y0), microns(x1), microns(y1))


def shapes(number, datatypes, probe):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec_overlapping(index, probe))
    return region


def drawn(numbers, probe):
    region = pya.Region()
    for number in numbers:
        region += shapes(number, (0, 2), probe)
    return region


def edges_of(region, distance):
    return region.sized(microns(distance)) - region.sized(-microns(distance))


def pattern(name, tiles, footprint, inset):
    """A tile cell, the box that it takes with half the space to its neighbours, and its tiles' least
    distance to that box's edge."""
    cell = layout.create_cell(name)
    for number, box in tiles:
        cell.shapes(layout.layer(number, 22)).insert(box)
    return cell.cell_index(), footprint, microns(inset)


# Front-end tiles come in a 5.8 x 4.4 um unit: two GatPoly bars across an Activ square, each bar 0.8 um
# beyond the square at both ends. GatPoly bars alone then fill what the units leave, such as long runs of
# filler cells, where no Activ square fits between the wells.
front_end = pattern("fill_front_end", [(1, box_of(1.2, 0.5, 4.6, 3.9)),
                                       (5, box_of(0.4, 0.4, 5.4, 1.8)), (5, box_of(0.4, 2.6, 5.4, 4.0))],
                    box_of(0, 0, 5.8, 4.4), 0.4)
gate_bars = pattern("fill_gatpoly", [(5, box_of(0.4, 0.4, 5.4, 1.8))], box_of(0, 0, 5.8, 2.2), 0.4)

# Metal tiles: squares of four microns, then of one micron in what is left. The pad ring holds little
# Metal2, so Metal2 alone may enter the pads, gets the densest squares, and fills the gaps between its
# upright wires with bars of 1 x 4 um before the small squares.
metals = {}
for name, number, space in (("Metal1", 8, 2.0), ("Metal2", 10, 0.8), ("Metal3", 30, 2.0), ("Metal4", 50, 2.0),
                            ("Metal5", 67, 2.0)):
    half = space / 2
    large = pattern("fill_%s_large" % name.lower(), [(number, box_of(half, half, half + 4.0, half + 4.0))],
                    box_of(0, 0, 4.0 + space, 4.0 + space), half)
    bars = None
    if name == "Metal2":
        bars = pattern("fill_metal2_bars", [(number, box_of(0.21, 0.21, 1.21, 4.21))], box_of(0, 0, 1.42, 4.42), 0.21)
    small = pattern("fill_%s_small" % name.lower(), [(number, box_of(0.3, 0.3, 1.3, 1.3))], box_of(0, 0, 1.6, 1.6), 0.3)
    metals[name] = (number, large, bars, small)
top_metals = {}
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    top_metals[name] = (number, pattern("fill_%s" % name.lower(), [(number, box_of(1.525, 1.525, 6.525, 11.525))],
                                        box_of(0, 0, 8.05, 13.05), 1.525))

# outlines by kind of instance
pads = pya.Region()
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = pya.Region(instance.bbox())
    if re.match(r"sg13g2_(IOPad|Corner|Filler\d)", name):
        pads += box
    elif name.startswith("RM_IHPSG13_"):
        macros += box
    elif not name.startswith("sg13g2_fill_"):
        cells += box
pads.merge()
macros.merge()
outlines = (cells + macros + pads).merged().sized(microns(1.1))

# The DEF's routing obstructions stay free of fill on their own layer, and its placement blockages free of
# front-end fill as well. The kept-out corner is both.
blocked = {}
with open(os.environ["FILL_DEF"]) as definition:
    text = definition.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
for kind, x0, y0, x1, y1 in re.findall(r"- (LAYER \w+|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     section.group(1) if section else ""):
    name = kind.split()[1] if kind.startswith("LAYER") else "front_end"
    blocked.setdefault(name, pya.Region())
    blocked[name] += pya.Region(box_of(*(int(value) / units for value in (x0, y0, x1, y1))))


def keep(name):
    return blocked.get(name, pya.Region())


# Tiles keep inside the die, clear of the seal ring that goes round it.
die = top.bbox().enlarged(-microns(2.0), -microns(2.0))
holders = {}


def fill(room, tile, name, probe):
    """Lays the tile into room, which its inset may overlap, and returns the tiles laid near the probe."""
    cell_index, footprint, inset = tile
    if name not in holders:
        holders[name] = layout.create_cell(name + "_array")
    holder = holders[name]
    holder.fill_region(room.sized(inset), cell_index, footprint, pya.Point(0, 0), None, pya.Vector(0, 0), None)
    placed = pya.Region()
    for index in layout.layer_indexes():
        placed += pya.Region(holder.begin_shapes_rec_overlapping(index, probe))
    return placed


def laid(numbers, probe):
    """Fill of earlier windows near the probe, which the tiles of this one keep their spacing to."""
    region = pya.Region()
    for holder in holders.values():
        for number in numbers:
            index = layout.find_layer(number, 22)
            if index is not None:
                region += pya.Region(holder.begin_shapes_rec_overlapping(index, probe))
    return region


step = microns(400.0)
margin = microns(6.0)
for x in range(die.left, die.right, step):
    for y in range(die.bottom, die.top, step):
        window = pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))
        probe = window.enlarged(margin, margin)
        area = pya.Region(window)
        trans = drawn([26], probe)

        room = area - outlines - keep("front_end") - (drawn([1, 5, 6, 14, 28], probe) + shapes(7, (21,), probe)).sized(microns(1.1)) \
            - trans.sized(microns(1.1)) - edges_of(drawn([31], probe), 1.1) - edges_of(drawn([46], probe), 1.5) \
            - laid([1, 5], probe).sized(microns(1.1))
        units = fill(room, front_end, "front_end", probe)
        fill(room - units.sized(microns(1.1)), gate_bars, "gate_bars", probe)

        for name, (number, large, bars, small) in metals.items():
            room = area - (drawn([number], probe) + laid([number], probe)).sized(microns(0.42)) \
                - trans.sized(microns(1.0)) - keep(name)
            if name != "Metal2":
                room -= pads
            if name != "Metal5":
                room -= macros
            room -= fill(room, large, name + "_large", probe).sized(microns(0.42))
            if bars:
                room -= fill(room, bars, name + "_bars", probe).sized(microns(0.42))
            fill(room, small, name + "_small", probe)

        for name, (number, tile) in top_metals.items():
            room = area - (drawn([number], probe) + laid([number], probe)).sized(microns(3.0)) - pads \
                - trans.sized(microns(4.9))
            fill(room, tile, name, probe)

# flat shapes in the top cell; the tile cells go with their arrays
totals = {}
for name, holder in holders.items():
    holder.flatten(True)
    for index in layout.layer_indexes():
        placed = holder.shapes(index)
        if placed.size():
            top.shapes(index).insert(placed)
            info = layout.get_info(index)
            totals[info.layer] = totals.get(info.layer, 0) + pya.Region(placed).area()
    layout.delete_cell(holder.cell_index())
for number in sorted(totals):
    print("layer %3d: %.3f mm2 of fill, %.1f%% of the die" % (number, totals[number] * dbu * dbu / 1e6,
                                                              100.0 * totals[number] / top.bbox().area()), flush=True)

layout.write(os.environ["FILL_OUTPUT"])
