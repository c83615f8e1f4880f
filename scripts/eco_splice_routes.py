"""Put the wires of the nets that the ECO's own routing session routed, and of the neighbours that it moved,
into the placed DEF, whose other nets keep the wires of the start database."""

import argparse
import re
import sys

def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end or end.start() < start.end():
        sys.exit(f"{path}: no {name} section")
    return start, end


def entries(body):
    # each entry runs from its '- name' line to the ';' that ends it
    found = {}
    for match in re.finditer(r"^\s*- (\S+)", body, re.M):
        found[match.group(1)] = match.start()
    names = sorted(found, key=found.get)
    spans = {}
    for index, name in enumerate(names):
        begin = found[name]
        finish = found[names[index + 1]] if index + 1 < len(names) else len(body)
        spans[name] = body[begin:finish]
    return names, spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--movable", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wires-only", action="store_true",
                        help="keep each net's pins from the placed DEF and take only its wires from the routed one")
    args = parser.parse_args()

    placed = open(args.placed).read()
    routed = open(args.routed).read()
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    movable = [line.strip() for line in open(args.movable) if line.strip()]

    for name in ("COMPONENTS", "PINS"):
        ours = section(placed, name, args.placed)
        theirs = section(routed, name, args.routed)
        if placed[ours[0].start():ours[1].end()] != routed[theirs[0].start():theirs[1].end()]:
            sys.exit(f"the routing session changed the {name} section")

    start, end = section(placed, "NETS", args.placed)
    names, spans = entries(placed[start.end():end.start()])
    routed_start, routed_end = section(routed, "NETS", args.routed)
    _, routed_spans = entries(routed[routed_start.end():routed_end.start()])

    missing = [name for name in wanted if name not in spans or name not in routed_spans]
    if missing:
        sys.exit(f"{len(missing)} nets to route are missing from a DEF, such as {missing[0]}")
    unrouted = [name for name in wanted if "+ ROUTED" not in routed_spans[name]]
    if unrouted:
        sys.exit(f"{len(unrouted)} nets have no wires after routing, such as {unrouted[0]}")

    # the nets left movable beside the pins come back too, where the router moved their wires
    unknown = [name for name in movable if name not in spans or name not in routed_spans]
    if unknown:
        sys.exit(f"{len(unknown)} movable nets are missing from a DEF, such as {unknown[0]}")
    moved = [name for name in movable if routed_spans[name] != spans[name]]
    cut = [name for name in moved if "+ ROUTED" not in routed_spans[name]]
    if cut:
        sys.exit(f"{len(cut)} movable nets lost their wires, such as {cut[0]}")
    for name in wanted + moved:
        if args.wires_only and name in wanted:
            header = spans[name].rstrip()
            if "+ ROUTED" in header or not header.endswith(";"):
                sys.exit(f"{name} has wires in the placed DEF already")
            wires = routed_spans[name][routed_spans[name].index("+ ROUTED"):]
            spans[name] = header[:-1].rstrip() + "\n      " + wires
        else:
            spans[name] = routed_spans[name]
    body = "\n" + "".join(spans[name] for name in names).rstrip("\n") + "\n"
    open(args.out, "w").write(placed[:start.end()] + body + placed[end.start():])
    print(f"spliced the wires of {len(wanted)} routed nets and {len(moved)} moved neighbours into {len(names)} nets")


if __name__ == "__main__":
    main()
