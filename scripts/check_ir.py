import csv
import os
import re
import sys
from collections import defaultdict

BUCKET_UM = 50.0
TOLERANCE_UM = 0.002


# layer order, and DC current density in mA/um for wires and mA/um2 for cuts
def technology(path):
    order = []
    limits = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, flags=re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body, flags=re.M)
        if density:
            limits[name] = float(density.group(1))
        elif "DCCURRENTDENSITY" in body:
            sys.exit(f"FAIL ir: the DC current density of {name} is a table, which this check does not read")
    return order, limits


def read_geometry(path):
    wires = defaultdict(list)
    vias = defaultdict(list)
    with open(path) as stream:
        for row in csv.DictReader(stream):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] == "wire":
                index = wires[(row["net"], row["layer"])]
                index.append((box, {"layer": row["layer"]}))
            else:
                key = (row["net"], row["layer"], row["top_layer"])
                vias[key].append((box, {"cuts": int(row["cuts"]), "cut_area": float(row["cut_area"]),
                                        "layer": f"{row['layer']}-{row['top_layer']}", "current": 0.0}))
    return {key: Grid(items) for key, items in wires.items()}, {key: Grid(items) for key, items in vias.items()}


class Grid:
    def __init__(self, items):
        self.cells = defaultdict(list)
        for item in items:
            x0, y0, x1, y1 = item[0]
            for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
                for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                    self.cells[(i, j)].append(item)

    def at(self, x, y):
        found = []
        for item in self.cells.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            x0, y0, x1, y1 = item[0]
            if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                found.append(item)
        return found


def column(header, *words):
    for index, name in enumerate(header):
        if all(word in name.lower().replace("_", " ").split() for word in words):
            return index
    return None


# wire pieces and vias as (layer0, x0, y0, layer1, x1, y1, amperes)
def currents(path):
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        positions = [column(header, "node0", "layer"), column(header, "node0", "x"), column(header, "node0", "y"),
                     column(header, "node1", "layer"), column(header, "node1", "x"), column(header, "node1", "y"),
                     column(header, "current")]
        if None in positions:
            sys.exit(f"FAIL ir: {path} has columns {header}, which this check does not read")
        for row in rows:
            values = [row[index] for index in positions]
            yield values[0], float(values[1]), float(values[2]), values[3], float(values[4]), float(values[5]), \
                abs(float(values[6]))


def current_density(net, path, order, limits, wires, vias):
    worst = (0.0, None)
    over = []
    unmatched = 0
    pieces = 0
    for layer0, x0, y0, layer1, x1, y1, amperes in currents(path):
        pieces += 1
        milliamperes = 1000.0 * amperes
        if layer0 == layer1:
            boxes = []
            for grid in [wires.get((net, layer0))] + [grid for key, grid in vias.items()
                                                      if key[0] == net and layer0 in key[1:]]:
                if grid is not None and not boxes:
                    boxes = [box for box in grid.at(x0, y0) if box in grid.at(x1, y1)]
            if not boxes:
                # pieces inside macro and pad pins, which are not the grid's own
                unmatched += 1
                continue
            width = max(min(box[0][2] - box[0][0], box[0][3] - box[0][1]) for box in boxes)
            limit = limits[layer0] * width
            ratio = milliamperes / limit
            place = (layer0, x0, y0, x1, y1, milliamperes, limit)
            if ratio > worst[0]:
                worst = (ratio, place)
            if ratio > 1.0:
                over.append((ratio, place))
            continue

        # a via's pieces add up, since the grid may model its cuts apart
        bottom, top = sorted((layer0, layer1), key=order.index)
        grid = vias.get((net, bottom, top))
        found = [] if grid is None else grid.at(x0, y0) or grid.at(x1, y1)
        if not found:
            unmatched += 1
            continue
        found[0][1]["current"] += milliamperes

    for (via_net, bottom, top), grid in vias.items():
        if via_net != net:
            continue
        cut_layer = order[order.index(bottom) + 1]
        seen = set()
        for items in grid.cells.values():
            for box, via in items:
                if id(via) in seen or via["current"] == 0.0:
                    continue
                seen.add(id(via))
                limit = limits[cut_layer] * via["cut_area"]
                ratio = via["current"] / limit
                place = (cut_layer, box[0], box[1], box[2], box[3], via["current"], limit)
                if ratio > worst[0]:
                    worst = (ratio, place)
                if ratio > 1.0:
                    over.append((ratio, place))
    return pieces, unmatched, worst, sorted(over, reverse=True)


def drop(net, path, volts):
    worst = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            value = abs(volts - float(row["Voltage"])) if volts > 0 else abs(float(row["Voltage"]))
            if worst is None or value > worst[0]:
                worst = (value, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        sys.exit(f"FAIL ir: {path} holds no pin of {net}")
    return worst


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_ir.py TECH.lef GEOMETRY.csv FOLDER NET=VOLTS... [--density-only] [--suffix S]")
    lef, geometry, folder, *rest = sys.argv[1:]
    density_only = "--density-only" in rest
    suffix = ".em.csv"
    if "--suffix" in rest:
        suffix = rest[rest.index("--suffix") + 1]
    nets = [item.split("=") for item in rest if "=" in item]
    supply = max(float(volts) for _, volts in nets)
    limit_pct = float(os.environ.get("IR_LIMIT_PCT", "3"))
    order, limits = technology(lef)
    wires, vias = read_geometry(geometry)
    failures = []

    for net, volts in nets:
        volts = float(volts)
        current_file = os.path.join(folder, net + suffix)
        if not os.path.exists(current_file):
            sys.exit(f"FAIL ir: {current_file} does not exist")

        if not density_only:
            errors = os.path.join(folder, net + ".errors.txt")
            if os.path.exists(errors) and os.path.getsize(errors) > 0:
                failures.append(f"{net} has unconnected grid shapes, listed in {errors}")
            value, instance, x, y = drop(net, os.path.join(folder, net + ".voltage.csv"), volts)
            percent = 100.0 * value / supply
            print(f"{net}: static drop {1000 * value:.1f} mV, {percent:.2f}% of {supply:g} V, worst at {instance} "
                  f"({x:.1f}, {y:.1f} um)")
            if percent > limit_pct:
                failures.append(f"{net} drops {percent:.2f}%, over {limit_pct:g}%")

        pieces, unmatched, worst, over = current_density(net, current_file, order, limits, wires, vias)
        ratio, place = worst
        if place is None:
            sys.exit(f"FAIL ir: no piece of {net} matched the grid")
        layer, x0, y0, x1, y1, milliamperes, limit = place
        print(f"{net}: {pieces} pieces, {unmatched} in macro and pad pins, worst current density "
              f"{100 * ratio:.1f}% of the limit on {layer} at ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um, "
              f"{milliamperes:.3f} of {limit:.3f} mA")
        for ratio, (layer, x0, y0, x1, y1, milliamperes, limit) in over[:10]:
            print(f"  over the limit: {layer} at ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um, "
                  f"{milliamperes:.3f} mA against {limit:.3f} mA")
        if over:
            failures.append(f"{net} has {len(over)} pieces over the DC current density limit")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL ir: {len(failures)} found")
        sys.exit(1)
    print("PASS ir")


if __name__ == "__main__":
    main()
