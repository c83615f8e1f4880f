import argparse
import os
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

# Layers whose masks a metal-only revision keeps: the front end (wells, buried layers, implants and their
# blocks, Activ, thick gate oxide, GatPoly, salicide block, Cont), the layers above Metal5 and the
# passivation. Every datatype of these layers counts, fill included.
WELLS = ["NWell", "PWell", "nBuLay", "nBuLayCut", "RedBuLay", "isoNWell"]
IMPLANTS = ["nSD", "pSD", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL"]
FRONT_END = ["Activ", "ThickGateOx", "GatPoly", "SalBlock", "Cont"]
TOP = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv"]
BASE = WELLS + IMPLANTS + FRONT_END + TOP

THREADS = 4
TILE_UM = 150.0

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--tsv", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--move", nargs=2, metavar=("CELL", "DX"),
                    help="move the lowest, then leftmost instance of CELL in the new layout by DX um before the XOR")
parser.add_argument("--save-new", help="write the new layout after the move")
arguments = parser.parse_args()
start = time.time()

# kit layer names, such as Activ.filler for 1/22
names = {}
for entry in tree.parse(arguments.layers).getroot().iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    if name and source and "/" in source:
        number, datatype = source.split("@")[0].split("/")
        names[(int(number), int(datatype))] = name
if not names:
    sys.exit("no layer names in %s" % arguments.layers)
base_numbers = {key[0] for key, name in names.items() if name.split(".")[0] in BASE}


def load(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit("%s: %d top cells" % (path, len(layout.top_cells())))
    return layout


base = load(arguments.base)
new = load(arguments.new)
if base.dbu != new.dbu:
    sys.exit("database units differ: %g and %g" % (base.dbu, new.dbu))

if arguments.move:
    cell, shift = arguments.move[0], float(arguments.move[1])
    top = new.top_cell()
    instances = [instance for instance in top.each_inst() if instance.cell.name == cell]
    if not instances:
        sys.exit("no instance of %s in %s" % (cell, arguments.new))
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.trans.disp
    instance.transform(db.Trans(int(round(shift / new.dbu)), 0))
    print("moved %s at (%.3f, %.3f) by %.3f um in x" % (cell, before.x * new.dbu, before.y * new.dbu, shift))
    if arguments.save_new:
        saving = db.SaveLayoutOptions()
        saving.gds2_write_timestamps = False
        new.write(arguments.save_new, saving)
loaded = time.time() - start

# XOR of the flattened top cells by tiles, each result clipped to its tile so that no area counts twice
keys = sorted({(info.layer, info.datatype) for layout in (base, new) for info in layout.layer_infos()})
processor = db.TilingProcessor()
processor.threads = THREADS
processor.tile_size(TILE_UM, TILE_UM)
processor.dbu = base.dbu
results = {}
script = []
for number, (layer, datatype) in enumerate(keys):
    info = db.LayerInfo(layer, datatype)
    processor.input("a%d" % number, base, base.top_cell().cell_index(), base.layer(info))
    processor.input("b%d" % number, new, new.top_cell().cell_index(), new.layer(info))
    results[(layer, datatype)] = db.Region()
    processor.output("x%d" % number, results[(layer, datatype)])
    script.append("_output(x%d, a%d ^ b%d, true)" % (number, number, number))
processor.queue("; ".join(script))
processor.execute("mask list")
elapsed = time.time() - start

rows = []
for layer, datatype in keys:
    area = results[(layer, datatype)].area() * base.dbu * base.dbu
    rows.append((names.get((layer, datatype), "unnamed"), "%d/%d" % (layer, datatype), area,
                 "yes" if layer in base_numbers else "no"))
differing = [row for row in rows if row[2] > 0]
failing = [row for row in differing if row[3] == "yes"]

with open(arguments.tsv, "w") as table:
    table.write("layer\tgds\tdifference_um2\tbase\n")
    for name, gds, area, fixed in rows:
        table.write("%s\t%s\t%.6f\t%s\n" % (name, gds, area, fixed))

lines = ["base GDS: %s" % arguments.base, "new GDS: %s" % arguments.new]
if arguments.move:
    lines.append("new GDS with one %s moved by %s um in x" % tuple(arguments.move)
                 + (", written to %s" % arguments.save_new if arguments.save_new else ""))
lines.append("layers compared: %d, differing: %d, base layers differing: %d" % (len(rows), len(differing), len(failing)))
for name, gds, area, fixed in differing:
    lines.append("  %-20s %-8s %16.6f um2%s" % (name, gds, area, "  base layer" if fixed == "yes" else ""))
if failing:
    lines.append("FAIL: base layers differ: " + ", ".join(row[0] for row in failing))
else:
    lines.append("PASS: no base layer differs")
lines.append("time: %.1f s (%.1f s to read), %d threads, %g um tiles" % (elapsed, loaded, THREADS, TILE_UM))
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failing else 0)
