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
    ("kept", "cells of revision 1", 0xd4d4d4),
    ("sram", "SRAM", 0xa9b6c6),
    ("decap", "decap", 0x7fbf7f),
    ("spare", "spare cells", 0xc0201a),
    ("tie", "tie cells of the spares", 0xe08a1e),
    ("keepout", "kept-out corner", 0x9a3030),
]
PIXELS = 880
# each spare and tie cell is drawn this much larger, so that an island shows at the picture's scale
SPARE_GROWTH = 4.0


def main():
    parser = argparse.ArgumentParser(description="picture of the decap and spare cells over the cells of revision 1")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    sizes, classes, _ = read_lefs(options.lef)
    units, _, _, start_cells, _ = read_def(options.start)
    final_units, die, _, final_cells, _ = read_def(options.final)
    if units != final_units:
        fail("the two DEFs have different units")
    dbu = 1.0 / units
    before = {name for name, *_ in start_cells}

    drawing = db.Layout()
    drawing.dbu = dbu
    top = drawing.create_cell("base")
    keys = [key for key, _, _ in KINDS] + ["outline", "text"]
    layers = {key: drawing.layer(index + 1, 0) for index, key in enumerate(keys)}
    counts = {key: 0 for key, _, _ in KINDS}
    core = db.Box()
    for name, master, x, y, orient in final_cells:
        if master.startswith(("sg13g2_fill", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_IOPad")):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if classes.get(master, "").startswith("BLOCK"):
            kind = "sram"
        elif name in before:
            kind = "kept"
        elif master.startswith("sg13g2_decap"):
            kind = "decap"
        elif name.startswith("spare_"):
            kind = "tie" if master.startswith("sg13g2_tie") else "spare"
            box = box.enlarged(round(SPARE_GROWTH * units))
        else:
            fail(f"new cell {name} ({master}) is neither decap nor spare")
        counts[kind] += 1
        core += box
        top.shapes(layers[kind]).insert(box)
    if not counts["decap"] or not counts["spare"]:
        fail("the final DEF holds no decap or no spare cell")

    # the kept-out corner at the core's northeast, as the floorplan defines it
    side = round(options.keepout * units)
    corner = db.Box(core.right - side, core.top - side, core.right, core.top)
    top.shapes(layers["keepout"]).insert(db.Region(corner) - db.Region(corner.enlarged(-round(4 * units))))
    counts["keepout"] = 1
    top.shapes(layers["outline"]).insert(db.Region(core) - db.Region(core.enlarged(-round(2 * units))))

    # legend under the core
    width = core.width() * dbu
    letter = 0.018 * width
    swatch = 1.6 * letter
    text = db.Region()
    legend_top = core.bottom * dbu - 1.5 * letter
    for index, (key, title, _) in enumerate(KINDS):
        column, row = index // 3, index % 3
        left = core.left * dbu + column * width / 2
        y = legend_top - (row + 0.5) * 2.4 * letter
        top.shapes(layers[key]).insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2).to_itype(dbu))
        label = title if key == "keepout" else f"{title} ({counts[key]})"
        words = label_region(label, letter, (0, y), dbu)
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

    area = db.DBox(core.left * dbu - letter, legend_bottom - letter, core.right * dbu + letter, core.top * dbu + letter)
    height = round(PIXELS * area.height() / area.width())
    buffer = view.get_pixels_with_options(PIXELS, height, 0, 1, 0, area)
    pixels = numpy.frombuffer(buffer.to_bytes(), dtype="<u4")[2:].reshape(height, PIXELS) & 0xffffff
    write_indexed_png(options.output, pixels)
    for key, title, _ in KINDS[:-1]:
        print(f"  {title:26} {counts[key]:6}")
    print(f"wrote {options.output} ({PIXELS} x {height})")


if __name__ == "__main__":
    main()
