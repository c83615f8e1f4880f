"""Find revision 2's spare-cell change in the base's routed netlist and write it as a list of pin connections.

The select nets are found by their function: every net in the fan-in of the registers concerned is simulated on
random values of the registers that feed it, with each cell's function from the Liberty, and compared with the
decode that the RTL gives. The change is then simulated the same way against the function of revision 2.
"""

import argparse
import collections
import random
import re
import sys

import liberty_cells

REGISTER_FILE = "u_core.u_host_interface.u_register_file."
OUTPUTS = {"Y", "X", "Q", "GCLK", "L_LO", "L_HI", "p2c"}
WIDTH = 16384
MASK = (1 << WIDTH) - 1
FANOUT_LIMIT = 8
STATE_WAIT = 2
ADDR_ID = 0x00
ADDR_CONTROL = 0x04


def plain(name):
    return name.strip().removeprefix("\\").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|bondpad\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            self.cells[plain(match.group(2))] = (match.group(1), pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def pin_net(self, cell, pin):
        if cell not in self.cells:
            sys.exit(f"no cell {cell} in the netlist")
        return self.cells[cell][1].get(pin, "")


def read_places(path):
    places = {}
    inside = False
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_functions(path):
    library = liberty_cells.parse(open(path).read())
    functions = {}
    for group in liberty_cells.children(library, "library"):
        for cell in liberty_cells.children(group, "cell"):
            if liberty_cells.children(cell, "ff") or liberty_cells.children(cell, "latch"):
                continue
            for pin in liberty_cells.children(cell, "pin"):
                function = pin[2].get("function")
                if function and pin[2].get("direction") == "output":
                    text = re.sub(r"([A-Za-z_]\w*)'", r"(~\1)", function.strip())
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"(?<=[\w)])\s+(?=[A-Za-z_(~])", " & ", text)
                    functions.setdefault(cell[1][0], {})[pin[1][0]] = compile(text, function, "eval")
    return functions


class Simulation:
    """Bit-parallel values of nets; a register's output or an input pin is a free random value."""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.random = random.Random(seed)
        self.values = {}

    def free(self, net, value=None):
        self.values[net] = self.random.getrandbits(WIDTH) if value is None else value

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(top)
            master = self.netlist.cells[source[0]][0] if source else None
            if not source or master not in self.functions or source[1] not in self.functions[master]:
                self.free(top)
                stack.pop()
                continue
            inputs = {pin: net for pin, net in self.netlist.cells[source[0]][1].items() if pin not in OUTPUTS}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: self.values[net] for pin, net in inputs.items()}
            self.values[top] = eval(self.functions[master][source[1]], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def fan_in(netlist, net, depth):
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for name in frontier:
            if name in found:
                continue
            found.add(name)
            source = netlist.driver.get(name)
            if not source or netlist.cells[source[0]][0].startswith("sg13g2_sdf"):
                continue
            following += [value for pin, value in netlist.cells[source[0]][1].items() if pin not in OUTPUTS]
        frontier = following
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tree_root(netlist, net):
    """The first cell above a net that is neither a buffer nor an inverter."""
    for _ in range(100):
        source = netlist.driver.get(net)
        if not source:
            return None
        master, pins = netlist.cells[source[0]]
        if not re.match(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+|dlyb\w+)$", master):
            return source[0]
        net = pins["A"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    places = read_places(args.layout)
    functions = read_functions(args.liberty)
    cells = netlist.cells

    def register(name):
        matches = [cell for cell in cells if cell.startswith(REGISTER_FILE + name + "$")]
        if len(matches) != 1:
            sys.exit(f"register {name}: {len(matches)} matches")
        return matches[0]

    def output(name):
        return netlist.pin_net(register(name), "Q")

    # decodes of the RTL, on random register values, with register-space addresses made frequent
    simulation = Simulation(netlist, functions, args.seed)
    rand = simulation.random
    inside = rand.getrandbits(WIDTH) & rand.getrandbits(WIDTH) | rand.getrandbits(WIDTH) & rand.getrandbits(WIDTH)
    address = []
    for bit in range(15):
        if bit >= 5:
            value = rand.getrandbits(WIDTH) & ~inside & MASK
        elif bit == 2:
            value = rand.getrandbits(WIDTH) | rand.getrandbits(WIDTH)
        else:
            value = rand.getrandbits(WIDTH) & rand.getrandbits(WIDTH)
        simulation.free(output(f"request_address[{bit}]"), value)
        address.append(value)
    state = [simulation.value(output(f"state[{bit}]")) for bit in range(2)]

    def index_is(number):
        result = MASK
        for bit in range(5):
            result &= address[bit] if (number >> bit) & 1 else ~address[bit] & MASK
        return result

    is_register = MASK
    for bit in range(5, 15):
        is_register &= ~address[bit] & MASK
    wait = state[1] & ~state[0] & MASK if STATE_WAIT == 2 else None
    targets = {
        "write_select": index_is(ADDR_CONTROL),
        "control_read": ~wait & is_register & index_is(ADDR_CONTROL) & MASK,
        "id_read": ~wait & is_register & index_is(ADDR_ID) & MASK,
    }
    for name, target in targets.items():
        if bin(target).count("1") < 100:
            sys.exit(f"{name}: too few samples hit the decode")

    def find(name, cones, polarity):
        candidates = sorted(set().union(*cones))
        hits = []
        for net in candidates:
            value = simulation.value(net)
            if value == (targets[name] if polarity else ~targets[name] & MASK):
                hits.append(net)
        if not hits:
            sys.exit(f"{name}: no net of the fan-in has the function")
        return min(hits, key=lambda net: (len(netlist.loads[net]), net))

    control_d = [netlist.pin_net(register(f"control[{bit}]"), "D") for bit in range(5)]
    read_d = {bit: netlist.pin_net(register(f"read_data[{bit}]"), "D") for bit in range(32)}
    write_select = find("write_select", [fan_in(netlist, net, 6) for net in control_d], True)
    control_read_n = find("control_read", [fan_in(netlist, read_d[bit], 8) for bit in range(5)], False)
    id_read = find("id_read", [fan_in(netlist, read_d[0], 4)], True)
    id_loads = [load for load in netlist.loads[id_read] if load[1] != "D"]
    if len(id_loads) != 1 or read_d[0] != netlist.pin_net(id_loads[0][0], "X"):
        sys.exit(f"the ID select {id_read} must feed read_data[0]'s last gate alone, it feeds {id_loads}")
    id_gate, id_pin = id_loads[0]

    alarm = register("alarm")
    alarm_d = netlist.pin_net(alarm, "D")
    lock_lost = output("irq_status[3]")

    # the spare island nearest the cells that the change joins
    focus = [places[cell] for cell in (register("control[4]"), register("read_data[1]"), register("read_data[5]"), alarm,
                                       id_gate, netlist.driver[write_select][0], netlist.driver[control_read_n][0])]
    islands = collections.defaultdict(dict)
    for cell in cells:
        match = re.fullmatch(r"spare_(\d+)_([a-z_0-9]+?)_(\d+)", cell)
        if match and match.group(2) != "tie":
            islands[match.group(1)][f"{match.group(2)}_{match.group(3)}"] = cell
    needed = ["flop_0", "mux2_0", "a21oi_0", "inv_0", "inv_1", "nor2_0", "nor2_1", "xor2_0", "nand2_0"]

    # a spare is free while every input but a clock sits on its island's tie nets and every output is open
    def free(cell):
        master, pins = cells[cell]
        for pin, net in pins.items():
            if pin in OUTPUTS:
                if netlist.loads.get(net):
                    return False
            elif pin != "CLK" and not re.fullmatch(r"spare_\d+_low_\d+", net):
                return False
        return True
    def island_cost(number):
        members = islands[number]
        centre = [sum(places[cell][axis] for cell in members.values()) / len(members) for axis in (0, 1)]
        return sum(distance(centre, point) for point in focus)
    island = min((number for number in islands if all(kind in islands[number] and free(islands[number][kind]) for kind in needed)),
                 key=island_cost)
    spare = islands[island]
    flop = spare["flop_0"]
    flop_place = places[flop]

    # a copy of request_data[5] with room, nearest the island's mux
    def copies(net, positive=True, found=None):
        found = [] if found is None else found
        found.append((net, positive))
        for cell, pin in netlist.loads[net]:
            master = cells[cell][0]
            if re.match(r"sg13g2_(buf|inv)_\d+$", master):
                copies(cells[cell][1]["Y" if "Y" in cells[cell][1] else "X"], positive ^ master.startswith("sg13g2_inv"), found)
        return found
    def nearest_with_room(what, nets, point, room=1):
        usable = [net for net in nets if len(netlist.loads[net]) + room <= FANOUT_LIMIT and net in netlist.driver]
        if not usable:
            sys.exit(f"{what}: no net with room among {len(nets)}")
        return min(usable, key=lambda net: distance(places.get(netlist.driver[net][0], (1e9, 1e9)), point))
    mux_place = places[spare["mux2_0"]]
    data_bit = nearest_with_room("request_data[5]", [net for net, positive in copies(output("request_data[5]")) if positive], mux_place)

    # clock: a leaf of the settings clock, which pulses at each register write
    settings_gate = REGISTER_FILE + "u_settings_gate.u_cell"
    settings_clock = netlist.pin_net(settings_gate, "GCLK")
    leaves = [net for net, positive in copies(settings_clock) if positive and net != settings_clock
              and not any(cells[cell][0].startswith("sg13g2_buf") for cell, pin in netlist.loads[net])]
    clock_leaf = nearest_with_room("settings clock leaf", leaves, flop_place)

    # reset and scan enable: the nearest leaf with room of the trees that serve the CONTROL register
    def leaves_of(pin, root):
        found = []
        for net, loads in netlist.loads.items():
            if any(load_pin == pin and cells[cell][0].startswith("sg13g2_sdf") for cell, load_pin in loads):
                if tree_root(netlist, net) == root:
                    found.append(net)
        return found
    control = register("control[4]")
    reset_root = tree_root(netlist, netlist.pin_net(control, "RESET_B"))
    scan_root = tree_root(netlist, netlist.pin_net(control, "SCE"))
    if scan_root != "u_pad_scan_en":
        sys.exit(f"control[4]'s scan enable comes from {scan_root}, not the scan_en pad")
    reset_net = nearest_with_room("core reset", leaves_of("RESET_B", reset_root), flop_place)
    scan_enable = nearest_with_room("scan enable", leaves_of("SCE", scan_root), flop_place)

    # the direct chain link nearest the flop, cut to take it in; a link through an inverter is left alone
    chains = [line.rstrip("\n").split("\t") for line in open(args.chains)]
    header, chains = chains[0], chains[1:]
    links = []
    for previous, current in zip(chains, chains[1:]):
        if previous[0] != current[0]:
            continue
        before, after = previous[2], current[2]
        if netlist.pin_net(after, "SCD") != netlist.pin_net(before, "Q"):
            continue
        links.append((distance(places[before], flop_place) + distance(places[after], flop_place), before, after, current))
    _, chain_before, chain_after, after_row = min(links)

    # a tie net of the island with room for the ID gate's freed input
    tie_nets = sorted({net for cell in spare.values() for pin, net in cells[cell][1].items() if re.fullmatch(rf"spare_{island}_low_\d+", net)})

    # the database keeps a bracket of a name escaped, as its DEF does
    loss_alarm = REGISTER_FILE + "control\\[5\\]"
    changes = [
        ("create", loss_alarm, "", "loss_alarm register output, named as the RTL's"),
        ("create", "rev2_control_next_5", "", "next state of control[5]"),
        ("create", "rev2_alarm_next_n", "", "alarm next state, inverted"),
        ("create", "rev2_alarm_next", "", "alarm next state"),
        ("create", "rev2_loss_alarm_n", "", "loss_alarm inverted"),
        ("create", "rev2_control_read_5", "", "CONTROL read of bit 5"),
        ("create", "rev2_read_next_5", "", "read_data[5] next state"),
        ("create", "rev2_read_next_1_n", "", "read_data[1] next state, inverted"),
        ("create", "rev2_read_next_1", "", "read_data[1] next state"),
        ("connect", f"{flop} CLK", clock_leaf, "settings clock leaf"),
        ("connect", f"{flop} RESET_B", reset_net, "core reset"),
        ("connect", f"{flop} SCE", scan_enable, "scan enable"),
        ("connect", f"{flop} SCD", netlist.pin_net(chain_before, "Q"), f"chain link from {chain_before}"),
        ("connect", f"{flop} D", "rev2_control_next_5", ""),
        ("connect", f"{flop} Q", loss_alarm, ""),
        ("connect", f"{chain_after} SCD", loss_alarm, "chain link to the next flop"),
        ("connect", f"{spare['mux2_0']} A0", loss_alarm, "hold"),
        ("connect", f"{spare['mux2_0']} A1", data_bit, "request_data[5]"),
        ("connect", f"{spare['mux2_0']} S", write_select, "CONTROL write select"),
        ("connect", f"{spare['mux2_0']} X", "rev2_control_next_5", ""),
        ("connect", f"{spare['a21oi_0']} A1", loss_alarm, ""),
        ("connect", f"{spare['a21oi_0']} A2", lock_lost, "IRQ_STATUS.lock_lost"),
        ("connect", f"{spare['a21oi_0']} B1", alarm_d, "alarm next state of revision 1"),
        ("connect", f"{spare['a21oi_0']} Y", "rev2_alarm_next_n", ""),
        ("connect", f"{spare['inv_0']} A", "rev2_alarm_next_n", ""),
        ("connect", f"{spare['inv_0']} Y", "rev2_alarm_next", ""),
        ("connect", f"{alarm} D", "rev2_alarm_next", ""),
        ("connect", f"{spare['inv_1']} A", loss_alarm, ""),
        ("connect", f"{spare['inv_1']} Y", "rev2_loss_alarm_n", ""),
        ("connect", f"{spare['nor2_0']} A", "rev2_loss_alarm_n", ""),
        ("connect", f"{spare['nor2_0']} B", control_read_n, "CONTROL read select, inverted"),
        ("connect", f"{spare['nor2_0']} Y", "rev2_control_read_5", ""),
        ("connect", f"{spare['xor2_0']} A", read_d[5], "read_data[5] next state of revision 1, 0 while CONTROL is read"),
        ("connect", f"{spare['xor2_0']} B", "rev2_control_read_5", ""),
        ("connect", f"{spare['xor2_0']} X", "rev2_read_next_5", ""),
        ("connect", f"{register('read_data[5]')} D", "rev2_read_next_5", ""),
        ("connect", f"{spare['nor2_1']} A", read_d[1], "read_data[1] next state of revision 1"),
        ("connect", f"{spare['nor2_1']} B", id_read, "ID read select"),
        ("connect", f"{spare['nor2_1']} Y", "rev2_read_next_1_n", ""),
        ("connect", f"{spare['nand2_0']} A", "rev2_read_next_1_n", "a NAND with both inputs joined inverts"),
        ("connect", f"{spare['nand2_0']} B", "rev2_read_next_1_n", ""),
        ("connect", f"{spare['nand2_0']} Y", "rev2_read_next_1", ""),
        ("connect", f"{register('read_data[1]')} D", "rev2_read_next_1", ""),
    ]

    # the changed next states from the spares' own functions, against revision 2 on the same random values
    def cell(master, pin, **inputs):
        return eval(functions[master][pin], {}, inputs) & MASK

    def master(kind):
        return cells[spare[kind]][0]

    held = rand.getrandbits(WIDTH)
    loss_alarm_n = cell(master("inv_1"), "Y", A=held)
    control_read = cell(master("nor2_0"), "Y", A=loss_alarm_n, B=simulation.value(control_read_n))
    read_next_5 = cell(master("xor2_0"), "X", A=simulation.value(read_d[5]), B=control_read)
    read_next_1_n = cell(master("nor2_1"), "Y", A=simulation.value(read_d[1]), B=simulation.value(id_read))
    read_next_1 = cell(master("nand2_0"), "Y", A=read_next_1_n, B=read_next_1_n)
    alarm_next_n = cell(master("a21oi_0"), "Y", A1=held, A2=simulation.value(lock_lost), B1=simulation.value(alarm_d))
    alarm_next = cell(master("inv_0"), "Y", A=alarm_next_n)
    control_next = cell(master("mux2_0"), "X", A0=held, A1=simulation.value(data_bit), S=simulation.value(write_select))
    id_master, id_pins = cells[id_gate]
    scope = {pin: simulation.value(net) for pin, net in id_pins.items() if pin not in OUTPUTS}
    scope[id_pin] = 0
    read_next_0 = cell(id_master, "X", **scope)
    lock_lost_value = simulation.value(lock_lost)
    request_bit = simulation.value(output("request_data[5]"))
    checks = {
        "read_data[0]": (read_next_0, simulation.value(read_d[0]) & ~targets["id_read"] & MASK),
        "read_data[1]": (read_next_1, simulation.value(read_d[1]) | targets["id_read"]),
        "read_data[5]": (read_next_5, simulation.value(read_d[5]) | (held & targets["control_read"])),
        "alarm": (alarm_next, simulation.value(alarm_d) | (held & lock_lost_value)),
        "control[5]": (control_next, targets["write_select"] & request_bit | ~targets["write_select"] & held & MASK),
    }
    failed = [name for name, (made, wanted) in checks.items() if made != wanted]
    if failed:
        sys.exit(f"FAIL: the change does not give revision 2's next state of {', '.join(failed)}")

    # the island's tie net with the fewest loads once the used inputs leave it, for the ID gate's freed input
    moved = {tuple(what.split()) for action, what, net, note in changes if action == "connect"}
    tie_loads = {net: [load for load in netlist.loads[net] if load not in moved] for net in tie_nets}
    tie = min(tie_nets, key=lambda net: (len(tie_loads[net]), distance(places[netlist.driver[net][0]], places[id_gate])))
    changes.append(("connect", f"{id_gate} {id_pin}", tie, "ID bit 0 loses the ID read select"))

    with open(args.changes, "w") as listing:
        listing.write("# revision 2's change on the base, made by scripts/rev2_change.py; action, cell and pin or net, net, note\n")
        listing.write(f"# island {island}; select nets found by function: write {write_select}, control read (inverted) "
                      f"{control_read_n}, ID read {id_read} on {id_gate}/{id_pin}\n")
        for action, what, net, note in changes:
            listing.write("\t".join((action, what, net, note)) + "\n")

    # the chain record with the flop after the cut link
    with open(args.chains_out, "w") as record:
        record.write("\t".join(header) + "\n")
        chain = after_row[0]
        for row in chains:
            if row[0] == chain and int(row[1]) >= int(after_row[1]):
                if row[2] == chain_after:
                    record.write("\t".join((chain, row[1], flop, "rise")) + "\n")
                row = [row[0], str(int(row[1]) + 1)] + row[2:]
            record.write("\t".join(row) + "\n")

    print(f"island {island}: {', '.join(spare[kind] for kind in needed)}")
    print(f"write select {write_select}, control read select (inverted) {control_read_n}, ID read select {id_read} "
          f"on {id_gate}/{id_pin}, alarm next state {alarm_d}, lock_lost {lock_lost}")
    print(f"request_data[5] copy {data_bit}, settings clock leaf {clock_leaf}, reset {reset_net} of the tree of {reset_root}, "
          f"scan enable {scan_enable}")
    print(f"chain {after_row[0]}: {flop} between {chain_before} and {chain_after}")
    print(f"change checked on {WIDTH} random states: read_data[0], read_data[1], read_data[5], alarm and control[5] "
          f"give revision 2's next state")


if __name__ == "__main__":
    main()
