"""Routed length of named nets in a DEF, by layer, with the pins of each net."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--nets", required=True, help="a file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    text = open(args.layout).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    entries = {match.group(1): match.group(2) for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S)}

    rows = []
    for name in wanted:
        if name not in entries:
            sys.exit(f"FAIL: net {name} is not in {args.layout}")
        entry = entries[name]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0]))
        lengths = collections.Counter()
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?((?:\(\s*[-\d*\s]+\)\s*(?:(?!NEW\b)\w+\s*)?)+)", entry):
            layer = segment.group(1)
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", segment.group(2))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous:
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        if not lengths and pins >= 2:
            sys.exit(f"FAIL: net {name} has {pins} pins and no wire")
        total = sum(lengths.values()) / units
        layers = ", ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(lengths.items()) if length)
        rows.append((name, pins, total, layers))

    with open(args.out, "w") as table:
        table.write("net\tpins\tlength_um\tlayers_um\n")
        for name, pins, total, layers in rows:
            table.write(f"{name}\t{pins}\t{total:.1f}\t{layers}\n")
    print(f"{len(rows)} nets, {sum(row[2] for row in rows):.1f} um routed, longest {max(rows, key=lambda row: row[2])[0]} "
          f"{max(row[2] for row in rows):.1f} um")


if __name__ == "__main__":
    main()
