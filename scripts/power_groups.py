#!/usr/bin/env python3
"""Power of a routed netlist by group, by unit and by register bank.

Reads the routed Verilog netlist, sign-off's per-instance power table (instances.tsv) and the workload's
net activity (activity.tcl), and writes three tables: groups, units and register banks.  A bank is a
register of the RTL (the flop names without their bit index).  Each bank gets its flops' power, the share
of clock cycles in which any of its outputs changes at most (the highest toggle rate of its bits over the
clock's), and the clock that it takes (free-running or the gate that drives it).
"""

import argparse
import collections
import math
import re
import sys

OUTPUT_PINS = {"Q", "Y", "X", "L_HI", "L_LO", "GCLK", "Z"}
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    cells = re.findall(r"^\s+(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not cells:
        fail(f"no instances read from {path}")
    instances = {}
    driver = {}
    for master, name, body in cells:
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            net = net.lstrip("\\").strip()
            pins[pin] = net
            if pin in OUTPUT_PINS:
                driver[net] = name
        instances[name] = (master, pins)
    return instances, driver


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[0].replace("\\", "")] = float(fields[-1])
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line.startswith("set \"::so::activity("):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line.strip()}")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return parts[0] if len(parts) > 1 else "top"
    return parts[1]


def bank_of(name):
    name = re.sub(r"\$\S*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def clock_source(instances, driver, net, cache):
    seen = []
    while True:
        if net in cache:
            source = cache[net]
            break
        seen.append(net)
        name = driver.get(net)
        if name is None:
            source = "clk"
            break
        master, pins = instances[name]
        if master == "sg13g2_slgcp_1":
            source = re.sub(r"\.u_cell$", "", name)
            break
        if not CLOCK_CELLS.match(master):
            source = name
            break
        net = pins.get("A")
        if net is None:
            fail(f"clock cell {name} has no input A")
    for item in seen:
        cache[item] = source
    return source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--banks", type=int, default=40, help="rows of the bank table")
    args = parser.parse_args()

    instances, driver = read_netlist(args.netlist)
    power = read_power(args.instances)
    activity = read_activity(args.activity)
    if args.clock not in activity:
        fail(f"no activity for clock {args.clock}")
    cycles = activity[args.clock] / 2.0

    missing = [name for name in power if name not in instances]
    if missing:
        fail(f"{len(missing)} powered instances not in the netlist, first {missing[0]}")

    clock_nets = set()
    for name, (master, pins) in instances.items():
        if master.startswith("sg13g2_sdfrbpq") or master.startswith("RM_IHPSG13"):
            for pin in ("CLK", "A_CLK", "B_CLK"):
                if pin in pins:
                    clock_nets.add(pins[pin])
        if master == "sg13g2_slgcp_1":
            clock_nets.add(pins["CLK"])
    tree = set()
    for net in clock_nets:
        while net in driver:
            name = driver[net]
            master, pins = instances[name]
            if not CLOCK_CELLS.match(master) or name in tree:
                break
            tree.add(name)
            net = pins["A"]

    leaf_nets = {pins["CLK"] for master, pins in instances.values() if master.startswith("sg13g2_sdfrbpq")}

    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    banks = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "rate": 0.0, "clock": set(), "enable": 0})
    cache = {}
    for name, total in power.items():
        master, pins = instances[name]
        if master.startswith("sg13g2_sdfrbpq"):
            group = "flip-flops"
        elif name in tree:
            group = "clock tree, leaf" if instances[name][1].get("X", instances[name][1].get("Y")) in leaf_nets \
                else "clock tree, other"
        elif master == "sg13g2_slgcp_1":
            group = "clock gates"
        elif master.startswith("RM_IHPSG13"):
            group = "SRAMs"
        elif master.startswith("sg13g2_IOPad") or master.startswith("bondpad"):
            group = "pads"
        else:
            group = "other standard cells"
        groups[group][0] += 1
        groups[group][1] += total
        owner = "clock tree" if group.startswith("clock tree") else unit_of(name)
        units[owner][group] += total
        if group == "flip-flops":
            bank = banks[bank_of(name)]
            bank["flops"] += 1
            bank["power"] += total
            pin = name + ".Q"
            if pin not in activity:
                fail(f"no activity for {pin}")
            bank["rate"] = max(bank["rate"], activity[pin] / cycles)
            bank["clock"].add(clock_source(instances, driver, pins["CLK"], cache))
            if "$_DFFE_" in name:
                bank["enable"] += 1

    total = sum(value[1] for value in groups.values())
    print(f"clock {args.clock}: {cycles:.4g} cycles a second; total {total * 1e3:.2f} mW\n")
    print(f"{'group':24s} {'cells':>7s} {'mW':>8s}")
    for group, (count, value) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{group:24s} {count:7d} {value * 1e3:8.2f}")

    columns = ["flip-flops", "clock gates", "other standard cells", "SRAMs", "clock tree, leaf", "clock tree, other",
               "pads"]
    print(f"\n{'unit':24s} " + " ".join(f"{column.split(',')[-1].strip()[:10]:>10s}" for column in columns) + f" {'total':>8s}")
    for unit, values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:24s} " + " ".join(f"{values[column] * 1e3:10.2f}" for column in columns)
              + f" {sum(values.values()) * 1e3:8.2f}")

    print(f"\nregister banks by flip-flop power, {args.banks} rows")
    print(f"{'bank':64s} {'flops':>5s} {'enable':>6s} {'mW':>7s} {'uW/flop':>7s} {'changes':>8s}  clock")
    rows = sorted(banks.items(), key=lambda item: -item[1]["power"])
    for bank, values in rows[:args.banks]:
        print(f"{bank:64s} {values['flops']:5d} {values['enable']:6d} {values['power'] * 1e3:7.3f} "
              f"{values['power'] * 1e6 / values['flops']:7.2f} {values['rate'] * 100:7.2f}%  "
              + ",".join(sorted(values["clock"])))

    free = [values for values in banks.values() if values["clock"] == {"clk"}]
    quiet = [values for values in free if values["rate"] < 0.02]
    print(f"\nflops on the free-running clock: {sum(v['flops'] for v in free)}, "
          f"{sum(v['power'] for v in free) * 1e3:.2f} mW; of them in banks whose outputs change in under 2% of "
          f"cycles: {sum(v['flops'] for v in quiet)}, {sum(v['power'] for v in quiet) * 1e3:.2f} mW")
    print(f"\nbanks on the free-running clock whose outputs change in under 2% of cycles, by unit")
    print(f"{'bank':64s} {'flops':>5s} {'enable':>6s} {'mW':>7s} {'changes':>8s}")
    by_unit = collections.defaultdict(list)
    for bank, values in banks.items():
        if values["clock"] == {"clk"} and values["rate"] < 0.02:
            by_unit[unit_of(bank)].append((bank, values))
    for unit, rows in sorted(by_unit.items(), key=lambda item: -sum(v["power"] for _, v in item[1])):
        flops = sum(v["flops"] for _, v in rows)
        print(f"{unit}: {len(rows)} banks, {flops} flops, {sum(v['power'] for _, v in rows) * 1e3:.2f} mW")
        for bank, values in sorted(rows, key=lambda item: -item[1]["power"]):
            print(f"  {bank:62s} {values['flops']:5d} {values['enable']:6d} {values['power'] * 1e3:7.3f} "
                  f"{values['rate'] * 100:7.2f}%")

    if not math.isfinite(total) or total <= 0:
        fail("total power is not positive")


if __name__ == "__main__":
    main()
