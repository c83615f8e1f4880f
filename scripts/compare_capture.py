import csv
import re
import sys
from collections import Counter


def read_run(path, patterns, flops):
    loaded = {}
    captured = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "end" and int(words[1]) == patterns:
            ended = True
        elif len(words) == 3 and words[0] in ("loaded", "captured") and len(words[2]) == flops:
            target = loaded if words[0] == "loaded" else captured
            target[int(words[1])] = words[2][::-1].lower()
        else:
            sys.exit(f"SCAN CAPTURE FAIL: {path} line {number} not understood")
    if not ended or sorted(loaded) != list(range(patterns)) or sorted(captured) != list(range(patterns)):
        sys.exit(f"SCAN CAPTURE FAIL: {path} does not hold all {patterns} patterns")
    return loaded, captured


# flops grouped by the block that holds them
def block(name):
    return re.sub(r"\.[^.]*$", "", name.split("$")[0]) or name


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: compare_capture.py FLOPS.tsv PATTERNS.mem CHAINS_RUN DEPOSIT_RUN REPORT")
    flop_list, pattern_file, chains_run, deposit_run, report = sys.argv[1:]
    with open(flop_list) as stream:
        flops = [row for row in csv.DictReader(stream, delimiter="\t")]
    patterns = [line.strip()[::-1] for line in open(pattern_file) if line.strip()]
    if not flops or any(len(bits) != len(flops) for bits in patterns):
        sys.exit("SCAN CAPTURE FAIL: pattern file does not match the flop list")
    count = len(patterns)
    chain_loaded, unloaded = read_run(chains_run, count, len(flops))
    deposit_loaded, reference = read_run(deposit_run, count, len(flops))

    deposit_errors = sum(deposit_loaded[index] != patterns[index] for index in range(count))
    load_errors = []
    compared = 0
    agreeing = 0
    differences = []
    unknown = []
    unobserved = 0
    for index in range(count):
        for position, flop in enumerate(flops):
            if chain_loaded[index][position] != patterns[index][position]:
                load_errors.append((index, flop))
            expected = reference[index][position]
            seen = unloaded[index][position]
            if seen == "z":
                unobserved += 1
            elif expected not in "01":
                unknown.append((index, flop, seen))
            else:
                compared += 1
                if seen == expected:
                    agreeing += 1
                else:
                    differences.append((index, flop, patterns[index][position], expected, seen))

    chains = sorted({flop["chain"] for flop in flops})
    print(f"{len(chains)} chains, {len(flops)} flops, {count} patterns")
    print(f"load through the chains: {len(load_errors)} of {count * len(flops)} flop bits differ from the pattern")
    print(f"capture: {compared} flop bits compared, {len(differences)} differ, {len(unknown)} unknown, "
          f"{unobserved} not observed")

    unknown_flops = sorted({flop["instance"] for _, flop, _ in unknown})
    every_pattern = Counter(flop["instance"] for _, flop, _ in unknown)
    print(f"unknown next state: {len(unknown_flops)} flops, {sum(1 for name in unknown_flops if every_pattern[name] == count)}"
          f" of them in every pattern")
    for name, flops_in_block in Counter(block(name) for name in unknown_flops).most_common(8):
        print(f"  {flops_in_block:5d} in {name}")
    scan_known = sum(1 for _, _, seen in unknown if seen in "01")
    if scan_known:
        print(f"  {scan_known} of the unknown bits unloaded as 0 or 1")

    for index, flop in load_errors[:5]:
        print(f"  pattern {index}: chain {flop['chain']} position {flop['position']} {flop['instance']} loads "
              f"{chain_loaded[index][int(flop['index'])]}, the pattern has {patterns[index][int(flop['index'])]}")
    for index, flop, loaded, expected, seen in differences[:10]:
        print(f"  pattern {index}: chain {flop['chain']} position {flop['position']} {flop['instance']} "
              f"unloads {seen}, the reference captures {expected}")

    with open(report, "w") as stream:
        stream.write("kind\tpattern\tchain\tposition\tinstance\treference\tunloaded\n")
        for index, flop, loaded, expected, seen in differences:
            stream.write(f"differs\t{index}\t{flop['chain']}\t{flop['position']}\t{flop['instance']}\t{expected}\t{seen}\n")
        for index, flop, seen in unknown:
            stream.write(f"unknown\t{index}\t{flop['chain']}\t{flop['position']}\t{flop['instance']}\tx\t{seen}\n")

    failures = []
    if deposit_errors:
        failures.append(f"the reference run holds another state than the pattern in {deposit_errors} patterns")
    if load_errors:
        failures.append(f"{len(load_errors)} flop bits loaded wrong")
    if differences:
        failures.append(f"{len(differences)} captured bits differ")
    if compared == 0:
        failures.append("nothing compared")
    if failures:
        print(f"SCAN CAPTURE FAIL: {', '.join(failures)}")
        sys.exit(1)
    print(f"SCAN CAPTURE PASS: {len(chains)} chains, {count} patterns, {compared} flop bits agree, "
          f"{len(unknown)} unknown in {len(unknown_flops)} flops, {unobserved} not observed")


if __name__ == "__main__":
    main()
