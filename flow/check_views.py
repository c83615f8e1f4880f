import os
import sys

import klayout.db as db

folder = sys.argv[1]
views = sys.argv[2:]

failures = []
for view in views:
    path = os.path.join(folder, view)
    size = os.path.getsize(path) if os.path.isfile(path) else 0
    print(f"{view:36} {size:>12,} bytes")
    if size == 0:
        failures.append(f"{view} is missing or empty")

# the hand-off GDS is the filled one inside the kit's seal ring
gds = os.path.join(folder, "taranto_ocm.gds")
if "taranto_ocm.gds" in views and os.path.isfile(gds) and os.path.getsize(gds):
    layout = db.Layout()
    layout.read(gds)
    tops = [top.name for top in layout.top_cells()]
    children = {layout.cell(index).name for top in layout.top_cells() for index in top.each_child_cell()}
    if tops != ["taranto_ocm"] or "sealring" not in children:
        failures.append(f"taranto_ocm.gds has the top cells {tops} and no seal ring in taranto_ocm")

for failure in failures:
    print(f"FAIL views: {failure}")
if failures:
    sys.exit(1)
print(f"views: all {len(views)} written to {folder}")
