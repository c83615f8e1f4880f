import argparse
import json
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser(description="hand-off views present and the die outline the same in every source")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--pads", required=True)
parser.add_argument("folder")
parser.add_argument("views", nargs="+")
options = parser.parse_args()
folder = options.folder
views = options.views

failures = []
for view in views:
    path = os.path.join(folder, view)
    size = os.path.getsize(path) if os.path.isfile(path) else 0
    print(f"{view:36} {size:>12,} bytes")
    if size == 0:
        failures.append(f"{view} is missing or empty")

# the hand-off GDS is the filled one inside the kit's seal ring
gds = os.path.join(folder, "taranto_ocm.gds")
gds_box = None
if os.path.isfile(gds) and os.path.getsize(gds):
    layout = db.Layout()
    layout.read(gds)
    tops = [top.name for top in layout.top_cells()]
    children = {layout.cell(index).name for top in layout.top_cells() for index in top.each_child_cell()}
    if "taranto_ocm.gds" in views and (tops != ["taranto_ocm"] or "sealring" not in children):
        failures.append(f"taranto_ocm.gds has the top cells {tops} and no seal ring in taranto_ocm")
    if len(tops) == 1:
        box = layout.top_cells()[0].dbbox()
        gds_box = (box.left, box.bottom, box.right, box.top)


# die outline
# Every source gives the outline as a box (x0, y0, x1, y1), a size (width, height) or an area, in um.

def number(text):
    return float(text.replace(",", ""))


def outline_def(path):
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                if scale is None:
                    raise ValueError("DIEAREA ahead of UNITS")
                values = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                xs, ys = values[0::2], values[1::2]
                if len(values) not in (4, 8) or len(set(xs)) != 2 or len(set(ys)) != 2:
                    raise ValueError(f"DIEAREA is not a rectangle: {line.strip()}")
                return ("box", (min(xs), min(ys), max(xs), max(ys)))
    raise ValueError("no DIEAREA")


def outline_lef(path):
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro == "taranto_ocm" and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise ValueError(f"SIZE not understood: {line.strip()}")
                return ("size", (float(words[1]), float(words[3].rstrip(";"))))
    raise ValueError("no SIZE in MACRO taranto_ocm")


def outline_gds(path):
    if gds_box is None:
        raise ValueError("no single top cell")
    return ("box", gds_box)


def outline_report(path):
    with open(path) as stream:
        report = json.load(stream)
    area = report.get("figures", {}).get("die_area_um2") if isinstance(report, dict) else None
    if isinstance(area, bool) or not isinstance(area, (int, float)):
        raise ValueError(f"no number at figures.die_area_um2 ({area!r})")
    return ("area", float(area))


# the outline sentence of the pad table
def outline_pads(path):
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"The sawn die is ([\d,.]+) (?:um square|by ([\d,.]+) um), an area of ([\d,.]+) um2\.", text)
    if not found:
        raise ValueError("no sentence giving the sawn die's side and area")
    width = number(found.group(1))
    height = number(found.group(2)) if found.group(2) else width
    return ("size and area", (width, height, number(found.group(3))))


sources = [
    ("DIEAREA of the layout", options.layout, outline_def),
    ("SIZE of the abstract", os.path.join(folder, "taranto_ocm.lef"), outline_lef),
    ("top cell of the GDS", gds, outline_gds),
    ("die_area_um2 of sign-off", options.report, outline_report),
    ("die of the pad table", options.pads, outline_pads),
]
outlines = []
for label, path, read in sources:
    if not os.path.isfile(path):
        failures.append(f"die outline: no file {path} for the {label}")
        continue
    try:
        kind, value = read(path)
    except (OSError, ValueError, KeyError, IndexError, UnicodeDecodeError) as error:
        failures.append(f"die outline: {path} ({label}): {error}")
        continue
    outlines.append((label, path, kind, value))
    print(f"outline {label:28} {kind:14} {' '.join(f'{item:,.3f}' for item in (value if kind != 'area' else [value]))}")


def size_text(width, height):
    return f"{width:,.3f} by {height:,.3f} um"


# Lengths must agree to 1 nm. Areas are taken to 1 um2, as sign-off and the pad table may round them.
reference = outlines[0] if outlines and outlines[0][0] == sources[0][0] else None
if reference:
    label, path, _, (x0, y0, x1, y1) = reference
    width, height = x1 - x0, y1 - y0
    for other, other_path, kind, value in outlines[1:]:
        where = f"{other} ({os.path.basename(other_path)})"
        if kind == "box" and max(abs(a - b) for a, b in zip(value, (x0, y0, x1, y1))) > 0.001:
            failures.append(f"die outline: {where} is ({value[0]:,.3f}, {value[1]:,.3f}) to ({value[2]:,.3f}, "
                            f"{value[3]:,.3f}), the {label} ({x0:,.3f}, {y0:,.3f}) to ({x1:,.3f}, {y1:,.3f})")
        sizes = value if kind == "size" else value[:2] if kind == "size and area" else None
        if sizes and max(abs(sizes[0] - width), abs(sizes[1] - height)) > 0.001:
            failures.append(f"die outline: {where} is {size_text(*sizes)}, the {label} {size_text(width, height)}")
        area = value if kind == "area" else value[2] if kind == "size and area" else None
        if area is not None and abs(area - width * height) > 1.0:
            failures.append(f"die outline: {where} is {area:,.0f} um2, the {label} {width * height:,.0f} um2")

for failure in failures:
    print(f"FAIL views: {failure}")
if failures:
    raise SystemExit(1)
print(f"views: all {len(views)} written to {folder}, the die outline {size_text(width, height)} in all "
      f"{len(outlines)} sources")
