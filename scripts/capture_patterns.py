import argparse
import csv
import os
import random
import re
import sys
from collections import defaultdict

from used_spares import unused_spare_flop, used_spares

CHAINS = 4
INPUT_BITS = 30


def sequential_cells(models):
    text = open(models).read()
    state = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, flags=re.M | re.S):
        registers = re.findall(r"^\s*reg\s+(\w+)\s*;", match.group(2), flags=re.M)
        if registers:
            state[match.group(1)] = registers[0]
    return state


def read_chains(chain_list):
    positions = defaultdict(dict)
    with open(chain_list) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            positions[int(row["chain"])][int(row["position"])] = (row["instance"], row["edge"])
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("models")
    parser.add_argument("folder")
    parser.add_argument("--macro-models", default=".")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=20261225)
    options = parser.parse_args()
    used = used_spares("scan capture")

    text = open(options.netlist).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, flags=re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances[match.group(2).lstrip("\\")] = match.group(1)
    state = sequential_cells(options.models)
    macros = [(name, cell) for name, cell in instances.items() if cell.startswith("RM_")]

    problems = []
    positions = read_chains(options.chains)
    if sorted(positions) != list(range(CHAINS)):
        problems.append(f"chains {sorted(positions)}, not 0 to {CHAINS - 1}")

    # flat index runs chain by chain from the scan input
    flops = []
    first = []
    falling = []
    for chain in range(CHAINS):
        count = len(positions[chain])
        if sorted(positions[chain]) != list(range(count)):
            problems.append(f"chain {chain} has gaps in its positions")
            continue
        edges = [positions[chain][position][1] for position in range(count)]
        tail = edges.count("fall")
        if "fall" in edges[:count - tail] or tail >= count:
            problems.append(f"chain {chain} has a falling-edge flop before its tail")
        first.append(len(flops))
        falling.append(tail)
        for position in range(count):
            name, edge = positions[chain][position]
            cell = instances.get(name)
            if cell is None:
                problems.append(f"{name} is not in the netlist")
            elif cell not in state:
                problems.append(f"{name} is a {cell}, which holds no state")
            flops.append((chain, position, name, edge, cell))

    listed = {flop[2] for flop in flops}
    if len(listed) != len(flops):
        problems.append(f"{len(flops) - len(listed)} flops listed twice")
    # the unused spare flops are held in reset off the chains, so capture neither loads nor reads them
    spares = sorted(name for name, cell in instances.items() if cell in state and unused_spare_flop(name, used))
    unchained = sorted(name for name, cell in instances.items()
                       if cell in state and name not in listed and not unused_spare_flop(name, used))
    if unchained:
        problems.append(f"{len(unchained)} state cells on no chain, such as {unchained[0]}")
    scanned_spares = [name for name in spares if name in listed]
    if scanned_spares:
        problems.append(f"{len(scanned_spares)} spare flops on a chain, such as {scanned_spares[0]}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        sys.exit(f"FAIL scan capture: {len(problems)} problems in the chain record")

    os.makedirs(options.folder, exist_ok=True)
    generator = random.Random(options.seed)
    patterns = []
    for _ in range(options.patterns):
        bits = [generator.randint(0, 1) for _ in flops]
        # the first falling-edge flop of a chain loads the bit of the rising-edge flop before it
        for chain in range(CHAINS):
            if falling[chain]:
                head = first[chain] + len(positions[chain]) - falling[chain]
                bits[head] = bits[head - 1]
        patterns.append(bits)
    inputs = [generator.getrandbits(INPUT_BITS) for _ in range(options.patterns)]

    with open(os.path.join(options.folder, "patterns.mem"), "w") as stream:
        for bits in patterns:
            stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(os.path.join(options.folder, "inputs.mem"), "w") as stream:
        for value in inputs:
            stream.write(f"{value:0{INPUT_BITS}b}\n")
    with open(os.path.join(options.folder, "flops.tsv"), "w") as stream:
        stream.write("index\tchain\tposition\tinstance\tedge\n")
        for index, (chain, position, name, edge, cell) in enumerate(flops):
            stream.write(f"{index}\t{chain}\t{position}\t{name}\t{edge}\n")

    lines = [f"localparam int CHAINS = {CHAINS};",
             f"localparam int FLOPS = {len(flops)};",
             f"localparam int PATTERNS = {options.patterns};",
             f"localparam int CHAIN_FIRST [CHAINS] = '{{{', '.join(str(value) for value in first)}}};",
             f"localparam int CHAIN_FLOPS [CHAINS] = '{{{', '.join(str(len(positions[chain])) for chain in range(CHAINS))}}};",
             f"localparam int CHAIN_FALLING [CHAINS] = '{{{', '.join(str(value) for value in falling)}}};",
             "",
             "task automatic deposit_flops(input logic [FLOPS-1:0] value);"]
    lines += [f"  dut.\\{name} .{state[cell]} = value[{index}];" for index, (_, _, name, _, cell) in enumerate(flops)]
    lines += ["endtask", "", "function automatic logic [FLOPS-1:0] flop_state();"]
    lines += [f"  flop_state[{index}] = dut.\\{name} .{state[cell]};" for index, (_, _, name, _, cell) in enumerate(flops)]
    lines += ["endfunction", ""]

    # every data output of every macro, whether the netlist connects it or not
    outputs = {cell: re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", open(model).read(), flags=re.M)
               for cell in {cell for _, cell in macros}
               for model in [os.path.join(options.macro_models, f"{cell}.v")] if os.path.exists(model)}
    missing = sorted({cell for _, cell in macros} - set(outputs))
    if missing:
        sys.exit(f"FAIL scan capture: no model for {' '.join(missing)} in {options.macro_models}")
    lines.append("task automatic force_macro_outputs();")
    lines += [f"  force dut.\\{name} .{pin} = 'x;" for name, cell in sorted(macros) for pin in outputs[cell]]
    lines += ["endtask", "", "task automatic release_macro_outputs();"]
    lines += [f"  release dut.\\{name} .{pin};" for name, cell in sorted(macros) for pin in outputs[cell]]
    lines += ["endtask"]
    with open(os.path.join(options.folder, "capture_flops.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for chain in range(CHAINS):
        print(f"chain {chain}: {len(positions[chain])} flops, {falling[chain]} on the falling edge")
    print(f"{len(flops)} flops, {len(macros)} macros, {options.patterns} patterns written to {options.folder}")
    if spares:
        print(f"{len(spares)} spare flops off the chains, left out")
    used_flops = sorted(name for name in listed if name in used)
    if used_flops:
        print(f"used spare flops on the chains: {', '.join(used_flops)}")


if __name__ == "__main__":
    main()
