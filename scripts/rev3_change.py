"""Find revision 3's spare-cell change in revision 2's routed netlist and write it as a list of pin connections.

The valid bit of each result slot takes its clear through one gate input in the netlist. That input is given a
copy of the clear that is held off in the cycle after a write of the slot, made from spares of one island. The
new next states are simulated on random values with each cell's function from the Liberty and compared with
the RTL of revision 3, and the next state of the overrun flag must stay as it was.
"""

import argparse
import collections
import re
import sys

from rev2_change import MASK, OUTPUTS, WIDTH, Netlist, Simulation, distance, read_functions, read_places

PEAK_DETECTOR = "u_core.u_acquisition.u_peak_detector."
REGISTER_FILE = "u_core.u_host_interface.u_register_file."
FANOUT_LIMIT = 8
NEEDED = ["inv_0", "inv_1", "a21oi_0", "o21ai_0", "nand2_0"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--rev2-changes", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--fault", action="store_true", help="give slot 0's hold-off code_done_pulse alone, for the bad case")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    places = read_places(args.layout)
    functions = read_functions(args.liberty)
    cells = netlist.cells

    def register(name):
        matches = [cell for cell in cells if cell.startswith(name + "$")]
        if len(matches) != 1:
            sys.exit(f"register {name}: {len(matches)} matches")
        return matches[0]

    def output(name):
        return netlist.pin_net(register(name), "Q")

    read = [output(REGISTER_FILE + f"result{slot}_read") for slot in range(2)]
    valid_cells = [register(PEAK_DETECTOR + f"result{slot}_pos[31]") for slot in range(2)]
    valid = [netlist.pin_net(cell, "Q") for cell in valid_cells]
    valid_d = [netlist.pin_net(cell, "D") for cell in valid_cells]
    code_done = output(PEAK_DETECTOR + "code_done_pulse")
    result_slot = output(PEAK_DETECTOR + "result_slot")
    overrun_d = netlist.pin_net(register(PEAK_DETECTOR + "overrun_pulse"), "D")
    best_done = PEAK_DETECTOR + "best_done"
    if best_done not in netlist.loads:
        sys.exit(f"no net {best_done}")

    # each register output is a free random value
    simulation = Simulation(netlist, functions, args.seed)
    for net in read + valid + [code_done, result_slot]:
        simulation.free(net)
    value = simulation.value
    written = [value(code_done) & value(result_slot), value(code_done) & ~value(result_slot) & MASK]
    write = [value(best_done) & ~value(result_slot) & MASK, value(best_done) & value(result_slot)]
    clear = [value(read[slot]) & ~written[slot] & MASK for slot in range(2)]
    overrun_before = value(overrun_d)

    # the gate before each valid flop and its one input that depends on the slot's read
    def with_read_flipped(slot, net):
        value(net)
        flipped = Simulation(netlist, functions, args.seed)
        flipped.free = lambda name, bits=None: flipped.values.__setitem__(name, simulation.values[name])
        flipped.values[read[slot]] = ~value(read[slot]) & MASK
        return flipped.value(net)

    gates = []
    for slot in range(2):
        gate, _ = netlist.driver[valid_d[slot]]
        master, pins = cells[gate]
        dependent = [pin for pin, net in pins.items() if pin not in OUTPUTS and with_read_flipped(slot, net) != value(net)]
        if len(dependent) != 1:
            sys.exit(f"slot {slot}: {gate} ({master}) takes the read on {dependent}, expected one input")
        gates.append((gate, dependent[0], pins[dependent[0]]))

    # slot 0 takes the read itself, slot 1 a NAND of the inverted read with its valid bit, shared with the overrun
    gate0, pin0, net0 = gates[0]
    gate1, pin1, net1 = gates[1]
    if net0 != read[0]:
        sys.exit(f"slot 0: {gate0}/{pin0} is on {net0}, not on {read[0]}")
    shared = netlist.driver[net1][0]
    shared_master, shared_pins = cells[shared]
    if (shared_master, shared_pins.get("A_N"), shared_pins.get("B")) != ("sg13g2_nand2b_1", read[1], valid[1]):
        sys.exit(f"slot 1: {gate1}/{pin1} is on {net1} from {shared} ({shared_master}), not a nand2b of the read and valid")

    # the spare island nearest the cells that the change joins
    focus = [places[cell] for cell in (gate0, gate1, register(PEAK_DETECTOR + "code_done_pulse"),
                                       register(PEAK_DETECTOR + "result_slot"), register(REGISTER_FILE + "result0_read"),
                                       register(REGISTER_FILE + "result1_read"))]
    islands = collections.defaultdict(dict)
    for cell in cells:
        match = re.fullmatch(r"spare_(\d+)_([a-z_0-9]+?)_(\d+)", cell)
        if match and match.group(2) != "tie":
            islands[match.group(1)][f"{match.group(2)}_{match.group(3)}"] = cell

    def free(cell):
        for pin, net in cells[cell][1].items():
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

    usable = [number for number in islands if all(kind in islands[number] and free(islands[number][kind]) for kind in NEEDED)]
    if not usable:
        sys.exit("no island has the free spares")
    island = min(usable, key=island_cost)
    spare = islands[island]
    slot_0_select = code_done if args.fault else result_slot

    changes = [
        ("create", "rev3_read_0_n", "", "RESULT0_SCORE read pulse, inverted"),
        ("create", "rev3_clear_0", "", "slot 0 clear, held off in the cycle after a write of slot 0"),
        ("create", "rev3_code_done_n", "", "code_done_pulse inverted"),
        ("create", "rev3_clear_1_n", "", "slot 1 clear, held off in the cycle after a write of slot 1, inverted"),
        ("create", "rev3_valid_1_hold_n", "", "slot 1 valid kept unless cleared, inverted"),
        ("connect", f"{spare['inv_0']} A", read[0], "RESULT0_SCORE read pulse"),
        ("connect", f"{spare['inv_0']} Y", "rev3_read_0_n", ""),
        ("connect", f"{spare['a21oi_0']} A1", code_done, "code_done_pulse"),
        ("connect", f"{spare['a21oi_0']} A2", slot_0_select, "result_slot, 1 after a write of slot 0"),
        ("connect", f"{spare['a21oi_0']} B1", "rev3_read_0_n", ""),
        ("connect", f"{spare['a21oi_0']} Y", "rev3_clear_0", ""),
        ("connect", f"{gate0} {pin0}", "rev3_clear_0", "slot 0 valid next state takes the held-off clear"),
        ("connect", f"{spare['inv_1']} A", code_done, "code_done_pulse"),
        ("connect", f"{spare['inv_1']} Y", "rev3_code_done_n", ""),
        ("connect", f"{spare['o21ai_0']} A1", "rev3_code_done_n", ""),
        ("connect", f"{spare['o21ai_0']} A2", result_slot, "result_slot, 0 after a write of slot 1"),
        ("connect", f"{spare['o21ai_0']} B1", read[1], "RESULT1_SCORE read pulse"),
        ("connect", f"{spare['o21ai_0']} Y", "rev3_clear_1_n", ""),
        ("connect", f"{spare['nand2_0']} A", "rev3_clear_1_n", ""),
        ("connect", f"{spare['nand2_0']} B", valid[1], "RESULT1_POS.valid"),
        ("connect", f"{spare['nand2_0']} Y", "rev3_valid_1_hold_n", ""),
        ("connect", f"{gate1} {pin1}", "rev3_valid_1_hold_n", f"slot 1 valid next state leaves {net1}, which the overrun keeps"),
    ]

    # the ID read select back on read_data[0]'s gate, where revision 2 tied it low
    base = Netlist(args.base_netlist)
    restored = []
    for line in open(args.rev2_changes):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0] == "connect" and fields[3].startswith("ID bit 0 loses"):
            cell, pin = fields[1].split()
            restored.append((cell, pin, base.pin_net(cell, pin)))
    if len(restored) != 1:
        sys.exit(f"revision 2's change list names {len(restored)} ID pins, expected one")
    id_gate, id_pin, id_read = restored[0]
    if id_read not in netlist.driver:
        sys.exit(f"the ID read select {id_read} has no driver in revision 2's netlist")
    changes.append(("connect", f"{id_gate} {id_pin}", id_read, "ID bit 0 takes the ID read select again, as in revision 1"))

    # fanout of the nets that gain pins
    gained = collections.Counter(net for action, what, net, note in changes if action == "connect" and not net.startswith("rev3_"))
    for net, count in gained.items():
        if len(netlist.loads[net]) + count > FANOUT_LIMIT:
            sys.exit(f"{net} would drive {len(netlist.loads[net]) + count} pins, more than {FANOUT_LIMIT}")

    # the new next states from the spares' own functions, against revision 3's RTL on the same random values
    def cell(kind, pin, **inputs):
        return eval(functions[cells[spare[kind]][0]][pin], {}, inputs) & MASK

    def gate_output(gate, pin, net_value):
        master, pins = cells[gate]
        scope = {name: value(net) for name, net in pins.items() if name not in OUTPUTS}
        scope[pin] = net_value
        output_pin = "Y" if "Y" in pins else "X"
        return eval(functions[master][output_pin], {}, scope) & MASK

    read_0_n = cell("inv_0", "Y", A=value(read[0]))
    clear_0 = cell("a21oi_0", "Y", A1=value(code_done), A2=value(slot_0_select), B1=read_0_n)
    code_done_n = cell("inv_1", "Y", A=value(code_done))
    clear_1_n = cell("o21ai_0", "Y", A1=code_done_n, A2=value(result_slot), B1=value(read[1]))
    hold_1_n = cell("nand2_0", "Y", A=clear_1_n, B=value(valid[1]))
    made = [gate_output(gate0, pin0, clear_0), gate_output(gate1, pin1, hold_1_n)]
    for slot in range(2):
        wanted = write[slot] | (~clear[slot] & value(valid[slot]) & MASK)
        if made[slot] != wanted:
            sys.exit(f"FAIL: the change does not give revision 3's next state of result{slot}_pos[31]")
        before = write[slot] | (~value(read[slot]) & value(valid[slot]) & MASK)
        if value(valid_d[slot]) != before:
            sys.exit(f"FAIL: revision 2's next state of result{slot}_pos[31] is not the RTL's of revision 2")
        if made[slot] == value(valid_d[slot]):
            sys.exit(f"FAIL: the random values never reach the cycle after a write of slot {slot}")
    if overrun_before != ((write[0] & value(valid[0]) & ~value(read[0])) | (write[1] & value(valid[1]) & ~value(read[1]))) & MASK:
        sys.exit("FAIL: the overrun flag's next state is not the RTL's")

    with open(args.changes, "w") as listing:
        listing.write("# revision 3's change on revision 2, made by scripts/rev3_change.py; action, cell and pin or net, net, note\n")
        listing.write(f"# island {island}; slot 0 clear on {gate0}/{pin0}, slot 1 hold on {gate1}/{pin1}, "
                      f"ID read {id_read} on {id_gate}/{id_pin}\n")
        for action, what, net, note in changes:
            listing.write("\t".join((action, what, net, note)) + "\n")

    print(f"island {island}: {', '.join(spare[kind] for kind in NEEDED)}")
    print(f"slot 0 clear on {gate0}/{pin0} ({cells[gate0][0]}), slot 1 hold on {gate1}/{pin1} ({cells[gate1][0]}); "
          f"{net1} from {shared} stays on the overrun flag")
    print(f"ID read select {id_read} back on {id_gate}/{id_pin}")
    print(f"change checked on {WIDTH} random states: result0_pos[31] and result1_pos[31] give revision 3's next state, "
          f"and the overrun flag keeps revision 2's")


if __name__ == "__main__":
    main()
