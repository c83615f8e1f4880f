import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import fail, label_region, read_def, read_lefs, write_indexed_png  # noqa: E402

# drawing order, first at the bottom
KINDS = [
    ("kept", "cells of release 1.3", 0xd4d4d4),
    ("sram", "SRAM", 0xa9b6c6),
    ("removed", "removed by the ECO", 0x202020),
    ("logic", "new logic", 0x1f5fa8),
    ("buffer", "new buffers and leaves", 0x2a9a3e),
    ("flop", "new flip-flops", 0xd02a1e),
]
PIXELS = 760
MARGIN = 60.0


def kind_of(master):
    if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
        return "flop"
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_", "sg13g2_tie")):
        return "buffer"
    return "logic"


def boxes(placed, sizes, units):
    shapes = {}
    for name, master, x, y, orient in placed:
        if master.startswith(("sg13g2_fill", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_IOPad")):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shapes[name] = (master, db.Box(x, y, x + width, y + height))
    return shapes


def main():
    parser = argparse.ArgumentParser(description="picture of the cells that an ECO added and removed")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    sizes, classes, _ = read_lefs(options.lef)
    units, _, _, start_cells, _ = read_def(options.start)
    final_units, _, _, final_cells, _ = read_def(options.final)
    if units != final_units:
        fail("the two DEFs have different units")
    dbu = 1.0 / units
    before = boxes(start_cells, sizes, units)
    after = boxes(final_cells, sizes, units)
    added = {name: shape for name, shape in after.items() if name not in before}
    removed = {name: shape for name, shape in before.items() if name not in after}
    if not added:
        fail("the final DEF adds no cell")

    extent = db.Box()
    for _, box in list(added.values()) + list(removed.values()):
        extent += box
    extent = extent.enlarged(round(MARGIN * units))

    drawing = db.Layout()
    drawing.dbu = dbu
    top = drawing.create_cell("eco")
    keys = [key for key, _, _ in KINDS] + ["outline", "text"]
    layers = {key: drawing.layer(index + 1, 0) for index, key in enumerate(keys)}
    counts = {key: 0 for key, _, _ in KINDS}
    for name, (master, box) in after.items():
        if not box.overlaps(extent):
            continue
        if name in added:
            kind = kind_of(master)
        elif classes.get(master, "").startswith("BLOCK"):
            kind = "sram"
        else:
            kind = "kept"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(box)
    for name, (master, box) in removed.items():
        counts["removed"] += 1
        top.shapes(layers["removed"]).insert(box.enlarged(round(1.5 * units)))
    top.shapes(layers["outline"]).insert(db.Region(extent) - db.Region(extent.enlarged(-round(1 * units))))

    # legend under the area
    width = extent.width() * dbu
    letter = 0.018 * width
    swatch = 1.6 * letter
    text = db.Region()
    legend_top = extent.bottom * dbu - 1.5 * letter
    for index, (key, title, _) in enumerate(KINDS):
        column, row = index // 3, index % 3
        left = extent.left * dbu + column * width / 2
        y = legend_top - (row + 0.5) * 2.4 * letter
        top.shapes(layers[key]).insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2).to_itype(dbu))
        words = label_region(f"{title} ({counts[key]})", letter, (0, y), dbu)
        words.move(round((left + swatch + 0.6 * letter) / dbu) - words.bbox().left, 0)
        text += words
    top.shapes(layers["text"]).insert(text)
    legend_bottom = legend_top - 3 * 2.4 * letter

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(drawing, False)
    view.active_cellview().cell = top
    view.clear_layers()
    colours = {key: colour for key, _, colour in KINDS}
    colours.update(outline=0x303030, text=0x000000)
    for number, key in enumerate(keys):
        properties = lay.LayerProperties()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    area = db.DBox(extent.left * dbu - letter, legend_bottom - letter, extent.right * dbu + letter, extent.top * dbu + letter)
    height = round(PIXELS * area.height() / area.width())
    buffer = view.get_pixels_with_options(PIXELS, height, 0, 1, 0, area)
    pixels = numpy.frombuffer(buffer.to_bytes(), dtype="<u4")[2:].reshape(height, PIXELS) & 0xffffff
    write_indexed_png(options.output, pixels)
    print(f"{len(added)} cells added, {len(removed)} removed, area ({extent.left * dbu:.1f} {extent.bottom * dbu:.1f}) "
          f"({extent.right * dbu:.1f} {extent.top * dbu:.1f}) um")
    for key, title, _ in KINDS:
        print(f"  {title:24} {counts[key]:6}")
    print(f"wrote {options.output} ({PIXELS} x {height})")


if __name__ == "__main__":
    main()
