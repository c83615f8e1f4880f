import csv
import re
import sys


def instance(text, name):
    pattern = r"^\s*sg13g2_sdf\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);"
    match = re.search(pattern, text, flags=re.M | re.S)
    if not match:
        sys.exit(f"{name} is not in the netlist")
    return match


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: break_chain.py NETLIST.v CHAINS.tsv BREAK.txt BROKEN.v")
    netlist, chain_list, fault, broken = sys.argv[1:]

    # the fault file names a chain and a position whose flop takes its scan data from two flops back
    chain, position = (int(word) for word in re.findall(r"\d+", open(fault).read())[:2])
    names = {}
    with open(chain_list) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if int(row["chain"]) == chain:
                names[int(row["position"])] = row["instance"]
    if position < 2 or position not in names:
        sys.exit(f"chain {chain} has no position {position} with two flops before it")

    text = open(netlist).read()
    source = instance(text, names[position - 2])
    output = re.search(r"\.Q\(\s*(.*?)\s*\)", source.group(1), flags=re.S).group(1)
    target = instance(text, names[position])
    pins = re.sub(r"\.SCD\(\s*.*?\s*\)", lambda match: f".SCD({output} )", target.group(1), count=1, flags=re.S)
    text = text[:target.start(1)] + pins + text[target.end(1):]
    with open(broken, "w") as stream:
        stream.write(text)
    print(f"chain {chain}: {names[position]} now takes its scan data from {names[position - 2]}")


if __name__ == "__main__":
    main()
