import csv
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_flops.py CHAINS.tsv SWAP.txt SWAPPED.tsv")
    chain_list, swap, swapped = sys.argv[1:]

    # the swap file names two places, whose flops trade places in the record but not in the netlist
    places = [tuple(int(word) for word in re.findall(r"\d+", line)[:2]) for line in open(swap) if line.strip()]
    if len(places) != 2:
        sys.exit(f"{swap} must name exactly two places")
    with open(chain_list) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        fields = reader.fieldnames
        rows = list(reader)
    found = [row for place in places for row in rows if (int(row["chain"]), int(row["position"])) == place]
    if len(found) != 2:
        sys.exit(f"{chain_list} lacks one of the places in {swap}")
    found[0]["instance"], found[1]["instance"] = found[1]["instance"], found[0]["instance"]
    with open(swapped, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    for row in found:
        print(f"chain {row['chain']} position {row['position']} now lists {row['instance']}")


if __name__ == "__main__":
    main()
