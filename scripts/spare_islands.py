#!/usr/bin/env python3
"""Places of the spare islands, from the units' cells in a routed DEF.

Each group of units gets islands in proportion to its cells, and its islands stand at the centres of a
k-means split of its cells' positions.  Writes one line per island: island, group, x and y in microns.
"""

import argparse
import collections
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import unit_picture  # noqa: E402

GROUPS = [
    ("correlators_acquisition", ("g_correlator", "u_acquisition")),
    ("register_file_loop", ("u_host_interface", "u_loop_unit")),
    ("lane_a", ("u_lane_a",)),
    ("lane_b", ("u_lane_b",)),
    ("front_end_a", ("u_front_end_a",)),
    ("front_end_b", ("u_front_end_b",)),
    ("id_decoder", ("u_id_decoder",)),
]
ITERATIONS = 50


def fail(message):
    sys.exit("spare islands: " + message)


def shares(counts, total):
    """Largest remainder, with at least one island for every group."""
    whole = sum(counts.values())
    exact = {group: total * count / whole for group, count in counts.items()}
    given = {group: max(1, int(value)) for group, value in exact.items()}
    order = sorted(counts, key=lambda group: (given[group] - exact[group], group))
    index = 0
    while sum(given.values()) < total:
        given[order[index % len(order)]] += 1
        index += 1
    if sum(given.values()) != total:
        fail(f"{sum(given.values())} islands given for {total}")
    return given


def centres(points, count):
    """k-means from evenly spaced quantiles along the longer side, so that the result repeats exactly."""
    axis = 0 if numpy.ptp(points[:, 0]) >= numpy.ptp(points[:, 1]) else 1
    ordered = points[numpy.argsort(points[:, axis], kind="stable")]
    means = numpy.array([ordered[int((index + 0.5) * len(ordered) / count)] for index in range(count)], dtype=float)
    for _ in range(ITERATIONS):
        distance = numpy.abs(points[:, None, :] - means[None, :, :]).sum(axis=2)
        nearest = distance.argmin(axis=1)
        moved = numpy.array([points[nearest == index].mean(axis=0) if (nearest == index).any() else means[index]
                             for index in range(count)])
        if numpy.allclose(moved, means):
            break
        means = moved
    return sorted(map(tuple, means), key=lambda point: (point[1], point[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--islands", type=int, required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    sizes, classes, _ = unit_picture.read_lefs(options.lef)
    units, _, _, placed, nets = unit_picture.read_def(options.layout)
    cells = []
    for name, master, _, _, _ in placed:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        cells.append((name, master, unit_picture.classify(master, classes)))
    label, _ = unit_picture.assign_units(cells, nets)

    group_of = {unit: group for group, members in GROUPS for unit in members}
    points = collections.defaultdict(list)
    for (name, master, x, y, _), (_, _, kind) in zip(placed, cells):
        group = group_of.get(label.get(name))
        if kind == "logic" and group:
            width, height = sizes[master]
            points[group].append((x / units + width / 2, y / units + height / 2))
    missing = [group for group, _ in GROUPS if not points[group]]
    if missing:
        fail("no cells of " + ", ".join(missing))

    given = shares({group: len(found) for group, found in points.items()}, options.islands)
    island = 0
    with open(options.output, "w") as output:
        output.write("island\tgroup\tcells\tx_um\ty_um\n")
        for group, _ in GROUPS:
            for x, y in centres(numpy.array(points[group]), given[group]):
                output.write(f"{island:02d}\t{group}\t{len(points[group])}\t{x:.2f}\t{y:.2f}\n")
                island += 1
    for group, _ in GROUPS:
        print(f"{group}: {len(points[group])} cells, {given[group]} islands")


if __name__ == "__main__":
    main()
