import argparse
import os
import sys

# The shapes of a report come as layout objects, which need the layout module loaded.
import klayout.db  # noqa: F401
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="markers of KLayout report databases, by rule and place")
parser.add_argument("reports", nargs="+")
parser.add_argument("--places", type=int, default=20, help="places listed for each rule")
args = parser.parse_args()


def place(value):
    for kind in ("box", "polygon", "edge_pair", "edge", "path"):
        if getattr(value, "is_" + kind)():
            shape = getattr(value, kind)()
            return shape if kind == "box" else shape.bbox()
    return None


failures = 0
for path in args.reports:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL markers: no report {path}")
        failures += 1
        continue
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        print(f"FAIL markers: {path} cannot be read: {error}")
        failures += 1
        continue

    counts = {}
    places = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        counts[rule] = counts.get(rule, 0) + 1
        cell = database.cell_by_id(item.cell_id()).name()
        boxes = [box for box in (place(value) for value in item.each_value()) if box is not None]
        if boxes:
            box = boxes[0]
            places.setdefault(rule, []).append(
                f"{cell} ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")

    rules = sum(1 for _ in database.each_category())
    if rules == 0:
        print(f"FAIL markers: {path} holds no rule")
        failures += 1
        continue
    print(f"{path}: {sum(counts.values())} markers, in {len(counts)} of the {rules} rules it holds")
    for rule in sorted(counts):
        print(f"  {rule}: {counts[rule]}")
        for text in places.get(rule, [])[:args.places]:
            print(f"    {text}")

sys.exit(1 if failures else 0)
