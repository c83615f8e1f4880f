import os
import re
import sys

PLANNED_CELLS = 32000
CEILING_CELLS = 64000
CORRELATORS = (12, 24)
TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01


def lef_views(paths):
    macros = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, flags=re.M)
            sites[name] = float(size.group(2))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, flags=re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, flags=re.M)
            if kind and size:
                macros[name] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    return macros, sites


def def_area(path, macros, sites):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M)
    if not rows:
        sys.exit(f"FAIL size: {path} has no rows")

    # The rows cover the core outline, cut only by the kept-out corner.
    height = sites[rows[0][0]] * dbu
    rows = [row[1:] for row in rows]
    x0 = min(int(row[0]) for row in rows)
    y0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * max(int(row[4]), 1) for row in rows)
    y1 = max(int(row[1]) + height * int(row[3]) for row in rows)
    core = (x1 - x0) * (y1 - y0) / dbu ** 2

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
    cells = 0
    area = 0.0
    unknown = set()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section, flags=re.M):
        if master not in macros:
            unknown.add(master)
            continue
        kind, size = macros[master]
        if kind[0] == "BLOCK" or (kind[0] == "CORE" and kind[1:] != ["SPACER"]):
            area += size
            cells += kind[0] == "CORE"
    if unknown:
        sys.exit(f"FAIL size: no LEF for {' '.join(sorted(unknown))}")
    return cells, area, core, (x1 - x0) / dbu


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: check_size.py SUMMARY PACKAGE FLOORPLAN.def [PLACED.def]")
    summary, package, floorplan, *placed = sys.argv[1:]
    for path in [summary, package, floorplan] + placed:
        if not os.path.exists(path):
            sys.exit(f"FAIL size: {path} does not exist")
    failures = []

    # synthesis
    match = re.search(r"standard cells (\d+)", open(summary).read())
    if not match:
        sys.exit(f"FAIL size: no cell count in {summary}")
    synthesized = int(match.group(1))
    correlators = int(re.search(r"NUM_CORRELATORS\s*=\s*(\d+)", open(package).read()).group(1))
    print(f"synthesis: {synthesized} standard cells, {100.0 * synthesized / PLANNED_CELLS - 100:+.1f}% on the "
          f"planned {PLANNED_CELLS}, ceiling {CEILING_CELLS}, {correlators} correlators")
    if synthesized > CEILING_CELLS:
        failures.append(f"{synthesized} cells exceed the ceiling of {CEILING_CELLS}")
    if not CORRELATORS[0] <= correlators <= CORRELATORS[1]:
        failures.append(f"{correlators} correlators lie outside {CORRELATORS[0]} to {CORRELATORS[1]}")

    # floorplan and placement
    macros, sites = lef_views(os.environ.get("CHECK_LEFS", "").split())
    if not macros:
        sys.exit("FAIL size: no LEF macros, set CHECK_LEFS")
    cells, area, core, side = def_area(floorplan, macros, sites)
    utilization = area / core
    print(f"floorplan: {cells} cells, core {side:.2f} um square, utilization {100 * utilization:.2f}% "
          f"against {100 * TARGET_UTILIZATION:.0f}%")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"floorplan utilization {100 * utilization:.2f}% is more than "
                        f"{100 * UTILIZATION_TOLERANCE:.0f} point from {100 * TARGET_UTILIZATION:.0f}%")
    if placed:
        cells, area, core, side = def_area(placed[0], macros, sites)
        print(f"placement: {cells} cells, utilization {100 * area / core:.2f}%")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL size: {len(failures)} found")
        sys.exit(1)
    print("PASS size")


if __name__ == "__main__":
    main()
