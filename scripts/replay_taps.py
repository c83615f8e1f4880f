import re
import sys
from collections import defaultdict

WORD_BITS = 32


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: replay_taps.py NETLIST.v TAPS.svh")
    netlist, taps = sys.argv[1:]
    text = open(netlist).read()
    names = re.findall(r"^\s*sg13g2_\w+\s+\\?(\S+)\s*\(", text, flags=re.M)

    # the correlator input registers by correlator and bit
    prefix = r"u_core\.u_acquisition\.g_correlator\[(\d+)\]\.u_correlator\."
    valid = {}
    words = defaultdict(dict)
    for name in names:
        match = re.fullmatch(prefix + r"input_valid\$\w+", name)
        if match:
            valid[int(match.group(1))] = name
        match = re.fullmatch(prefix + r"input_word\[(\d+)\]\$\w+", name)
        if match and int(match.group(2)) < WORD_BITS:
            words[int(match.group(1))][int(match.group(2))] = name

    count = len(valid)
    problems = []
    if count == 0 or sorted(valid) != list(range(count)):
        problems.append(f"input_valid registers of correlators {sorted(valid)}")
    for correlator in range(count):
        if sorted(words[correlator]) != list(range(WORD_BITS)):
            problems.append(f"correlator {correlator} has {len(words[correlator])} of the low {WORD_BITS} input_word registers")
    for macro in ("u_core.u_snapshot_a.u_macro", "u_core.u_snapshot_b.u_macro"):
        if not re.search(r"^\s*RM_\w+\s+\\" + re.escape(macro) + r"\s", text, flags=re.M):
            problems.append(f"no macro {macro}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        sys.exit(f"FAIL replay latency: {len(problems)} registers or macros missing from {netlist}")

    lines = [f"localparam int TAPPED_CORRELATORS = {count};"]
    for correlator in range(count):
        lines.append(f"assign valid[{correlator}] = dut.\\{valid[correlator]} .Q;")
        lines += [f"assign words[{WORD_BITS * correlator + bit}] = dut.\\{words[correlator][bit]} .Q;"
                  for bit in range(WORD_BITS)]
    with open(taps, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{count} correlators tapped at input_valid and input_word[{WORD_BITS - 1}:0]")


if __name__ == "__main__":
    main()
