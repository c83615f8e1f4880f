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
        sys.exit("usage: spare_chains_bad.py NETLIST.v CHAINS.tsv BAD.v BAD_CHAINS.tsv")
    netlist, chain_list, bad_netlist, bad_chains = sys.argv[1:]

    with open(chain_list) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        fields = reader.fieldnames
        rows = list(reader)
    follower = next(row["instance"] for row in rows if (row["chain"], row["position"]) == ("0", "1"))
    text = open(netlist).read()
    spares = sorted(re.findall(r"^\s*sg13g2_sdf\w+\s+(spare_\d+_flop_\d+)\s*\(", text, flags=re.M))
    if len(spares) < 2:
        sys.exit(f"{netlist} has {len(spares)} spare flops, not two or more")
    linked, renamed = spares[:2]

    # the first spare flop takes the scan data of chain 0's second flop and passes it on through a net of its own
    target = instance(text, follower)
    data = re.search(r"\.SCD\(\s*(.*?)\s*\)", target.group(1), flags=re.S).group(1)
    pins = re.sub(r"\.SCD\(\s*.*?\s*\)", ".SCD(spare_bad_link)", target.group(1), count=1, flags=re.S)
    text = text[:target.start(1)] + pins + text[target.end(1):]
    spare = instance(text, linked)
    pins = re.sub(r"\.SCD\(\s*.*?\s*\)", lambda match: f".SCD({data} )", spare.group(1), count=1, flags=re.S)
    pins += ",\n    .Q(spare_bad_link)"
    text = text[:spare.start(1)] + pins + text[spare.end(1):]

    # the second reads as an ordinary flop off the chains
    text = re.sub(r"(^\s*sg13g2_sdf\w+\s+)" + renamed + r"(\s*\()", r"\1unscanned_flop\2", text, flags=re.M)
    with open(bad_netlist, "w") as stream:
        stream.write(text)

    for row in rows:
        if row["chain"] == "0" and int(row["position"]) >= 1:
            row["position"] = str(int(row["position"]) + 1)
    rows.append({"chain": "0", "position": "1", "instance": linked, "edge": "rise"})
    with open(bad_chains, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"spare bad case: {linked} ahead of {follower} on chain 0, {renamed} renamed unscanned_flop")


if __name__ == "__main__":
    main()
