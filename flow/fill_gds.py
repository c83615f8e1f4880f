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


def pattern(name, tiles, footprint):
    """A tile cell and the box that it takes, which adds the space to the next tile on its upper and right
    sides."""
    cell = layout.create_cell(name)
    for number, box in tiles:
        cell.shapes(layout.layer(number, 22)).insert(box)
    return cell.cell_index(), footprint


# Front-end tiles come in a 5.8 x 4.4 um unit: two GatPoly bars across an Activ square, each bar 0.8 um
# beyond the square at both ends. The square's upper and lower edges lie 0.2 um inside the outer bars,
# since a GatPoly fill bar must pass an Activ fill edge that it covers by 0.18 um (GFil.j of the kit's
# extra rules). GatPoly bars alone then fill what the units leave, such as long runs of filler cells, where
# no Activ square fits between the wells.
front_end = pattern("fill_front_end", [(1, box_of(0.8, 0.2, 4.2, 3.4)),
                                       (5, box_of(0, 0, 5.0, 1.4)), (5, box_of(0, 2.2, 5.0, 3.6))],
                    box_of(0, 0, 5.8, 4.4))
gate_bars = pattern("fill_gatpoly", [(5, box_of(0, 0, 5.0, 1.4))], box_of(0, 0, 5.8, 2.2))

# Metal tiles: squares of four microns, then bars of 1 x 4 um along the layer's wires and squares of one
# micron in what is left. Metal2 and Metal3 carry most of the core's wire and take the densest tiles, and
# Metal2, of which the pad ring holds little, may enter the pads.
metals = {}
for name, number, space, upright in (("Metal1", 8, 2.0, False), ("Metal2", 10, 0.42, True), ("Metal3", 30, 0.8, False),
                                     ("Metal4", 50, 2.0, True), ("Metal5", 67, 2.0, False)):
    large = pattern("fill_%s_large" % name.lower(), [(number, box_of(0, 0, 4.0, 4.0))],
                    box_of(0, 0, 4.0 + space, 4.0 + space))
    bars = None
    if space < 1.0:
        width, height = (1.0, 4.0) if upright else (4.0, 1.0)
        bars = pattern("fill_%s_bars" % name.lower(), [(number, box_of(0, 0, width, height))],
                       box_of(0, 0, width + 0.42, height + 0.42))
    small = pattern("fill_%s_small" % name.lower(), [(number, box_of(0, 0, 1.0, 1.0))],
                    box_of(0, 0, 1.42 if bars else 1.6, 1.42 if bars else 1.6))
    metals[name] = (number, large, bars, small)
top_metals = {}
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    top_metals[name] = (number, pattern("fill_%s" % name.lower(), [(number, box_of(0, 0, 5.0, 10.0))],
                                        box_of(0, 0, 8.05, 13.05)))

# outlines by kind of instance
pads = pya.Region()
bond_pads = pya.Region()
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = pya.Region(instance.bbox())
    if re.match(r"sg13g2_(IOPad|Corner|Filler\d)", name):
        pads += box
    elif name.startswith("bondpad_"):
        bond_pads += box
    elif name.startswith("sealring"):
        continue
    elif name.startswith("RM_IHPSG13_"):
        macros += box
    elif not name.startswith("sg13g2_fill_"):
        cells += box
pads.merge()
macros.merge()
outlines = (cells + macros + pads).merged().sized(microns(1.1))

# Front-end fill keeps 11.2 um from a bond pad's opening, which lies 2.1 um inside the bond pad (Pad.d1R).
outlines += bond_pads.merged().sized(microns(9.2))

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


# Tiles keep clear of the seal ring along the die edge.
seal_ring_margin = float(os.environ["FILL_SEAL_RING_MARGIN"])
die = top.bbox().enlarged(-microns(seal_ring_margin), -microns(seal_ring_margin))
holders = {}


def fill(room, tile, name, probe):
    """Lays the tile wherever its whole box lies in room, on a grid set for each piece of the room, and
    returns the tiles laid near the probe. Pieces of a room stand at least twice the clearance apart, so
    tiles of different grids keep their spacing."""
    cell_index, footprint = tile
    if name not in holders:
        holders[name] = layout.create_cell(name + "_array")
    holder = holders[name]
    holder.fill_region(room, cell_index, footprint, None, None, pya.Vector(0, 0), None)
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

saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(os.environ["FILL_OUTPUT"], saving)
