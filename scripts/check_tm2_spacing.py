import os
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# TopMetal2 drawing and fill in the kit's GDS
GDS_LAYERS = {(134, 0), (134, 22)}


def topmetal2(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        lefs = os.environ.get("CHECK_LEFS", "").split()
        if not lefs:
            sys.exit("FAIL tm2_spacing: a DEF needs its LEF files in CHECK_LEFS")
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.read_lef_with_def = False

        # pads carry FOREIGN cells, so their LEF pins stand in for the missing GDS
        config.macro_resolution_mode = 1
        layout.read(path, options)
        names = ("TopMetal2", "TopMetal2.PIN", "TopMetal2.FILL")
        layers = [index for index in layout.layer_indexes() if layout.get_info(index).name in names]
    else:
        layout.read(path, options)
        layers = [index for index in layout.layer_indexes()
                  if (layout.get_info(index).layer, layout.get_info(index).datatype) in GDS_LAYERS]
    if not layers:
        sys.exit(f"FAIL tm2_spacing: no TopMetal2 in {path}")
    top = layout.top_cell()
    region = db.Region()
    for index in layers:
        region.insert(db.Region(top.begin_shapes_rec(index)))
    return layout.dbu, region.merged()


def run_length(pair):
    first, second = pair.first, pair.second
    length = first.length()
    if length == 0:
        return 0.0
    ux = (first.p2.x - first.p1.x) / length
    uy = (first.p2.y - first.p1.y) / length
    start = [(point.x - first.p1.x) * ux + (point.y - first.p1.y) * uy for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(start)) - max(0.0, min(start)))


def on_wide(edge, wide):
    x = (edge.p1.x + edge.p2.x) // 2
    y = (edge.p1.y + edge.p2.y) // 2
    probe = db.Region(db.Box(x - 2, y - 2, x + 2, y + 2))
    return not (probe & wide).is_empty()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_tm2_spacing.py LAYOUT.def|LAYOUT.gds")
    path = sys.argv[1]
    if not os.path.exists(path):
        sys.exit(f"FAIL tm2_spacing: {path} does not exist")
    dbu, lines = topmetal2(path)
    wide_half = round(WIDE_UM / 2 / dbu)
    space = round(SPACE_UM / dbu)
    run = RUN_UM / dbu

    # Shrinking by half the width and growing back keeps only the parts wider than 5 um.
    wide = lines.sized(-wide_half).sized(wide_half) & lines
    pairs = lines.space_check(space, metrics=db.Metrics.Projection, min_projection=round(run))

    violations = []
    for pair in pairs.each():
        length = run_length(pair)
        if length <= run or not (on_wide(pair.first, wide) or on_wide(pair.second, wide)):
            continue
        box = pair.bbox()
        gap = pair.distance() * dbu
        violations.append((box.center().x * dbu, box.center().y * dbu, gap, length * dbu))

    print(f"{path}: {lines.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um, "
          f"{pairs.count()} gaps under {SPACE_UM:g} um over {RUN_UM:g} um")
    for x, y, gap, length in sorted(violations):
        print(f"  TM2.bR at {x:.2f} {y:.2f} um: {gap:.2f} um apart over {length:.2f} um")
    if violations:
        print(f"FAIL tm2_spacing: {len(violations)} found")
        sys.exit(1)
    print("PASS tm2_spacing")


if __name__ == "__main__":
    main()
