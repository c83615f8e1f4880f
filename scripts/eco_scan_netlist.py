"""Write a synthesized netlist with the scan structure of the routed release: scan flops on the recorded chains,
the chains' output gates and the bond pads, so that the layout's netlist update sees only the functional change.

Flops of the netlist that the chain record lacks are scan flops whose scan input holds their own output; the
layout stitches them into the chains once they are placed.
"""

import argparse
import re
import sys

TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\w+ )\s*\((.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.rstrip()


def keep_escape(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            sys.exit(f"{path}: not a chain record")
        for line in table:
            chain, position, instance, _edge = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((int(position), instance))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--routed", required=True, help="routed netlist that holds the bond pads")
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-flops", required=True, help="list of flops that no chain holds yet")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: keep_escape(net) for pin, net in PIN.findall(body)}
        instances[name] = (master, pins, match.span())
    if not instances:
        sys.exit(f"{args.netlist}: no instances read")

    def pad_net(pad, pin):
        if pad not in instances or pin not in instances[pad][1]:
            sys.exit(f"{pad}/{pin} missing from {args.netlist}")
        return instances[pad][1][pin]

    scan_enable = pad_net("u_pad_scan_en", "p2c")
    test_mode = pad_net("u_pad_test_mode", "p2c")
    flops = {name for name, (master, _, _) in instances.items() if master in TWINS}

    chains = read_chains(args.chains)
    chained = {name for chain in chains.values() for name in chain}
    missing = sorted(chained - flops)
    if missing:
        sys.exit(f"{len(missing)} chain flops are not in the netlist, such as {missing[0]}")
    new_flops = sorted(flops - chained)

    # every flop needs a named output for the next scan input
    new_wires = []
    for name in sorted(flops):
        master, pins, span = instances[name]
        if not pins.get("Q"):
            net = escaped(name + "_q")
            pins["Q"] = net
            new_wires.append(net)

    scan_data = {}
    for chain, order in chains.items():
        previous = pad_net(f"u_pad_scan_in_{chain}", "p2c")
        for name in order:
            scan_data[name] = previous
            previous = instances[name][1]["Q"]
        scan_data[f"scan_out_gate_{chain}"] = previous
    for name in new_flops:
        scan_data[name] = instances[name][1]["Q"]

    pieces = []
    cursor = 0
    for name, (master, pins, (start, end)) in sorted(instances.items(), key=lambda item: item[1][2][0]):
        if master not in TWINS and not (name.startswith("u_pad_scan_out_") and "c2p" in pins):
            continue
        pieces.append(text[cursor:start])
        cursor = end
        if master in TWINS:
            pins = dict(pins, SCD=scan_data[name], SCE=scan_enable)
            master = TWINS[master]
        else:
            chain = int(name.rsplit("_", 1)[1])
            pins = dict(pins, c2p=f"scan_out_{chain}_gated")
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        pieces.append(f"  {master} {escaped(name)} (\n{body}\n  );\n")
    pieces.append(text[cursor:])
    text = "".join(pieces)

    # chain tails to the scan_out pads, low in functional mode
    gates = []
    for chain in sorted(chains):
        net = f"scan_out_{chain}_gated"
        new_wires.append(net)
        gates.append(f"  sg13g2_and2_1 scan_out_gate_{chain} (\n    .A({scan_data[f'scan_out_gate_{chain}']}),\n"
                     f"    .B({test_mode}),\n    .X({net})\n  );\n")

    bond_pads = [line for line in open(args.routed) if re.match(r"\s*bondpad_70x70 IO_BOND_\w+ \(\.pad\(", line)]
    if len(bond_pads) != 72:
        sys.exit(f"{args.routed}: {len(bond_pads)} bond pads, expected 72")

    declarations = "".join(f"  wire {net};\n" for net in new_wires)
    first_instance = INSTANCE.search(text).start()
    text = text[:first_instance] + declarations + text[first_instance:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(gates) + "".join(bond_pads) + text[end:]
    open(args.out, "w").write(text)

    with open(args.new_flops, "w") as listing:
        for name in new_flops:
            listing.write(name + "\n")
    print(f"scan netlist: {len(flops)} scan flops, {len(chained)} on the recorded chains, {len(new_flops)} new, "
          f"{len(chains)} chain gates, {len(bond_pads)} bond pads")


if __name__ == "__main__":
    main()
