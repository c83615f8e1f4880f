import csv
import re
import sys
from collections import defaultdict

from used_spares import SPARE_FLOP, unused_spare_flop, used_spares

CHAINS = 4


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py CHAINS.tsv NETLIST.v PLUSARGS.f")
    chain_list, netlist, plusargs = sys.argv[1:]
    used = used_spares("scan chains")
    text = open(netlist).read()
    netlist_flops = {name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\(", text, flags=re.M)}

    positions = defaultdict(dict)
    edges = defaultdict(list)
    with open(chain_list) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            positions[int(row["chain"])][int(row["position"])] = row["instance"]
            edges[int(row["chain"])].append(row["edge"])

    problems = []
    if sorted(positions) != list(range(CHAINS)):
        problems.append(f"chains {sorted(positions)}, not 0 to {CHAINS - 1}")
    listed = [name for chain in positions.values() for name in chain.values()]
    if len(listed) != len(set(listed)):
        problems.append(f"{len(listed) - len(set(listed))} flops listed twice")
    spares = {name for name in netlist_flops if unused_spare_flop(name, used)}
    used_flops = sorted(name for name in used if SPARE_FLOP.fullmatch(name) and name in netlist_flops)
    missing = netlist_flops - spares - set(listed)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    scanned_spares = spares & set(listed)
    if scanned_spares:
        problems.append(f"{len(scanned_spares)} spare flops on a chain, such as {sorted(scanned_spares)[0]}")
    unknown = set(listed) - netlist_flops
    if unknown:
        problems.append(f"{len(unknown)} listed flops not in the netlist, such as {sorted(unknown)[0]}")

    lines = []
    for chain in sorted(positions):
        count = len(positions[chain])
        if sorted(positions[chain]) != list(range(count)):
            problems.append(f"chain {chain} has gaps in its positions")

        # falling-edge flops close a chain and pass their bit on within the same cycle
        falling = edges[chain].count("fall")
        if "fall" in edges[chain][:count - falling]:
            problems.append(f"chain {chain} has a falling-edge flop before its tail")
        length = count - 1 if falling else count
        lines.append(f"+flops{chain}={count} +length{chain}={length}")
        print(f"chain {chain}: {count} flops, {falling} on the falling edge, shifts {length} cycles")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        sys.exit(f"FAIL scan chains: {len(problems)} found")
    with open(plusargs, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{len(listed)} scan flops, every one on a chain"
          + (f" but the {len(spares)} spare flops, which are not scanned" if spares else ""))
    if used_flops:
        print(f"used spare flops on the chains: {', '.join(used_flops)}")


if __name__ == "__main__":
    main()
