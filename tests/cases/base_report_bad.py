#!/usr/bin/env python3
"""Bad copies of the tape-out base's DEF: one spare input taken off its net, and one decap in the kept-out corner."""

import argparse
import re
import sys


def fail(message):
    sys.exit("base report bad cases: " + message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--float", nargs=3, metavar=("CELL", "PIN", "OUTPUT"), required=True)
    parser.add_argument("--move", nargs=2, metavar=("CELL", "OUTPUT"), required=True)
    options = parser.parse_args()

    found = re.search(r"^set keepout_side\s+([\d.]+)", open(options.settings).read(), re.M)
    if not found:
        fail(f"no keepout_side in {options.settings}")
    keepout_side = float(found.group(1))
    lines = open(options.layout).readlines()

    units = None
    rows = []
    for line in lines:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        elif words[:1] == ["ROW"]:
            rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
        elif words[:1] == ["COMPONENTS"]:
            break
    if units is None or len(rows) < 2:
        fail(f"no units or rows in {options.layout}")
    pitch = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    right = max(x + width for x, _, width in rows)
    top = max(y for _, y, _ in rows) + pitch
    x = right - round(keepout_side * units / 2)
    y = top - round(keepout_side * units / 2)

    # floating input: the pin leaves its net, once
    cell, pin, output = options.float
    pattern = re.compile(r"\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)")
    inside = False
    changed = list(lines)
    for index, line in enumerate(changed):
        if line.startswith("NETS "):
            inside = True
        elif inside and pattern.search(line):
            changed[index] = pattern.sub("", line, count=1)
            break
    else:
        fail(f"no pin {cell} {pin} on a net")
    open(output, "w").writelines(changed)

    # decap in the kept-out corner
    cell, output = options.move
    pattern = re.compile(r"^(\s*-\s+" + re.escape(cell) + r"\s+\S+\s+\+\s+PLACED\s+\(\s*)-?\d+\s+-?\d+")
    changed = list(lines)
    for index, line in enumerate(changed):
        if pattern.match(line):
            changed[index] = pattern.sub(lambda match: f"{match.group(1)}{x} {y}", line)
            break
    else:
        fail(f"no placed component {cell}")
    open(output, "w").writelines(changed)
    print(f"{options.float[0]} {options.float[1]} taken off its net in {options.float[2]}; "
          f"{cell} moved to ({x / units:.2f}, {y / units:.2f}) in {output}")


if __name__ == "__main__":
    main()
