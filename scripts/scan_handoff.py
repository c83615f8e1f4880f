import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

import liberty_cells
from used_spares import SPARE_CELL, SPARE_FLOP, unused_spare_flop, used_spares

CHAINS = 4
FLUSH_BITS = "0011"


def fail(problems, what):
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    sys.exit(f"FAIL scan hand-off: {what}")


# Liberty functions, evaluated with 0, 1 and None for unknown

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = any_of()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            raise ValueError(f"function {text!r} not understood at {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        return primary()

    def all_of():
        node = unary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, unary())
            elif token is not None and (token in ("(", "!", "0", "1") or re.fullmatch(r"[A-Za-z_]\w*", token)):
                node = ("and", node, unary())
            else:
                return node

    def either():
        node = all_of()
        while peek() == "^":
            take()
            node = ("xor", node, all_of())
        return node

    def any_of():
        node = either()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, either())
        return node

    node = any_of()
    if position != len(tokens):
        raise ValueError(f"function {text!r} not understood at {tokens[position]!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


# cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"
        self.scan_in = self.scan_enable = self.clock = self.clear = None
        self.falling = False
        self.state_outputs = {}
        self.gate_pins = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_cells(liberty_files):
    cells = {}
    for path in liberty_files:
        root = liberty_cells.parse(open(path).read())
        for group in liberty_cells.children(root, "library"):
            for definition in liberty_cells.children(group, "cell"):
                cell = Cell(definition[1][0])
                attributes = definition[2]
                for pin in definition[3]:
                    if pin[0] not in ("pin", "bus") or pin[2].get("direction") not in ("input", "output", "inout"):
                        continue
                    name = pin[1][0]
                    cell.directions[name] = pin[2]["direction"]
                    if pin[0] == "bus":
                        continue
                    if "function" in pin[2]:
                        cell.functions[name] = pin[2]["function"]
                    kind = pin[2].get("nextstate_type")
                    if kind == "scan_in":
                        cell.scan_in = name
                    elif kind == "scan_enable":
                        cell.scan_enable = name
                    for role in ("clock", "enable", "test", "out"):
                        if pin[2].get(f"clock_gate_{role}_pin") in ("true", True):
                            cell.gate_pins[role] = name
                states = liberty_cells.children(definition, "ff")
                latches = liberty_cells.children(definition, "latch")
                if states:
                    cell.kind = "flop"
                    state = states[0]
                    clock = parse_function(state[2]["clocked_on"])
                    cell.falling = clock[0] == "not"
                    cell.clock = sorted(function_pins(clock))[0]
                    if "clear" in state[2]:
                        cell.clear = sorted(function_pins(parse_function(state[2]["clear"])))[0]
                    names = state[1]
                    for pin, function in cell.functions.items():
                        if function in names:
                            cell.state_outputs[pin] = names.index(function) == 1
                elif latches:
                    cell.kind = "latch"
                elif "clock_gating_integrated_cell" in attributes or liberty_cells.children(definition, "statetable"):
                    cell.kind = "clock gate"
                elif cell.name.startswith("RM_"):
                    cell.kind = "macro"
                elif "IOPad" in cell.name:
                    cell.kind = "pad"
                if cell.kind in ("comb", "pad"):
                    cell.functions = {pin: parse_function(text) for pin, text in cell.functions.items()
                                      if cell.directions.get(pin) == "output"}
                cells[cell.name] = cell
    return cells


# routed netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]|\S")


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.parse(open(path).read())

    def parse(self, text):
        tokens = TOKEN.findall(text)
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise ValueError(f"{self.path}: {expected!r} expected, found {token!r} near token {position}")
            return token

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def net_bits(token):
            if token.startswith("\\"):
                return ["\\" + token[1:]]
            if tokens[position] == "[":
                take("[")
                index = take()
                take("]")
                return [f"{token}[{index}]"]
            if token in self.vectors:
                high, low = self.vectors[token]
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            return [token]

        def expression():
            token = take()
            if token == ")":
                return None
            if token == "{":
                bits = []
                while True:
                    bits += expression_bits()
                    token = take()
                    if token == "}":
                        return bits
                    if token != ",":
                        raise ValueError(f"{self.path}: concatenation not understood at {token!r}")
            if "'" in token:
                return constant_bits(token)
            return net_bits(token)

        def expression_bits():
            bits = expression()
            if bits is None:
                raise ValueError(f"{self.path}: empty part of a concatenation")
            return bits

        take("module")
        self.module = take()
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    declared = name(take())
                    if span:
                        self.vectors[declared] = span
                    if token != "wire":
                        bits = [declared] if span is None else \
                            [f"{declared}[{index}]" for index in sorted(range(min(span), max(span) + 1))]
                        for bit in bits:
                            self.ports[bit] = token
                            self.port_order.append(bit)
                    if take() == ";":
                        break
                continue
            if token in ("assign", "always", "initial", "reg", "module", "parameter", "defparam", "#"):
                raise ValueError(f"{self.path}: statement {token!r} not understood near token {position}")
            cell = token
            instance = name(take())
            take("(")
            pins = {}
            if tokens[position] == ")":
                take(")")
            else:
                while True:
                    take(".")
                    pin = take()
                    take("(")
                    bits = expression()
                    if bits is not None:
                        take(")")
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        raise ValueError(f"{self.path}: pin list of {instance} not understood at {token!r}")
            take(";")
            if instance in self.instances:
                raise ValueError(f"{self.path}: instance {instance} twice")
            self.instances[instance] = (cell, pins)

    def connect(self, cells):
        problems = []
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "output":
                self.loads[port].append(("port", port))
        for instance, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if pins:
                    problems.append(f"{instance}: no Liberty cell {cell_name}")
                continue
            for pin, net in pins.items():
                direction = cell.directions.get(pin.split("[")[0])
                if direction is None:
                    problems.append(f"{instance}: {cell_name} has no pin {pin}")
                elif direction == "output":
                    if net in self.driver:
                        problems.append(f"net {net} has two drivers, {self.driver[net]} and {instance}/{pin}")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        return problems


# walks through the netlist

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def single_input(self, instance):
        cell = self.cell(instance)
        if cell.kind not in ("comb", "pad") or len(cell.functions) != 1:
            return None
        function = next(iter(cell.functions.values()))
        inputs = [pin for pin in cell.inputs() if pin in self.pins(instance)]
        if len(inputs) != 1 or function_pins(function) != {inputs[0]}:
            return None
        low = evaluate(function, {inputs[0]: 0})
        high = evaluate(function, {inputs[0]: 1})
        if (low, high) == (0, 1):
            return inputs[0], False
        if (low, high) == (1, 0):
            return inputs[0], True
        return None

    # back from a net through buffers, inverters and pads to the first other driver
    def back(self, net):
        path = []
        inversions = 0
        while True:
            if net.startswith("1'b"):
                return ("constant", net), path, inversions
            driver = self.netlist.driver.get(net)
            if driver is None:
                return ("undriven", net), path, inversions
            if driver[0] == "port":
                return driver, path, inversions
            passing = self.single_input(driver[0])
            if passing is None:
                return driver, path, inversions
            path.append(driver[0])
            inversions += passing[1]
            net = self.pins(driver[0])[passing[0]]

    # value of a net with the given port values, every state element unknown
    def value(self, net, ports):
        key = (net, ports)
        if key in self.memo:
            return self.memo[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (current, ports) in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.memo[(current, ports)] = int(current[-1])
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "port":
                self.memo[(current, ports)] = dict(ports).get(current) if driver else None
                stack.pop()
                continue
            instance, pin = driver
            cell = self.cell(instance)
            if cell.kind not in ("comb", "pad") or pin not in cell.functions:
                self.memo[(current, ports)] = None
                stack.pop()
                continue
            connected = self.pins(instance)
            needed = [connected[name] for name in function_pins(cell.functions[pin]) if name in connected]
            waiting = [other for other in needed if (other, ports) not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {name: self.memo[(connected[name], ports)] for name in function_pins(cell.functions[pin])
                      if name in connected}
            self.memo[(current, ports)] = evaluate(cell.functions[pin], values)
            stack.pop()
        return self.memo[key]

    # ports in the combinational cone behind a net
    def cone_ports(self, net):
        seen = {net}
        queue = deque([net])
        ports = set()
        while queue:
            current = queue.popleft()
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "port":
                ports.add(driver[1])
                continue
            cell = self.cell(driver[0])
            if cell.kind not in ("comb", "pad"):
                continue
            for pin in cell.inputs():
                other = self.pins(driver[0]).get(pin)
                if other and other not in seen:
                    seen.add(other)
                    queue.append(other)
        return ports

    # clock pin back to its port in test mode, through buffers, inverters, clock gates and steered gates
    def clock_source(self, net, test_ports):
        path = []
        inversions = 0
        while True:
            source, steps, inverted = self.back(net)
            path += steps
            inversions += inverted
            if source[0] in ("port", "constant", "undriven"):
                return source, path, inversions
            instance, pin = source
            cell = self.cell(instance)
            if cell.kind == "clock gate" and pin == cell.gate_pins.get("out"):
                path.append(instance)
                net = self.pins(instance)[cell.gate_pins["clock"]]
                continue
            if cell.kind != "comb":
                return source, path, inversions
            function = cell.functions[pin]
            connected = self.pins(instance)
            known = {name: self.value(connected[name], test_ports) for name in function_pins(function)}
            free = [name for name, value in known.items() if value is None]
            followed = None
            for name in free:
                others = [other for other in free if other != name]
                results = set()
                for combination in range(1 << len(others)):
                    values = dict(known)
                    values.update({other: (combination >> index) & 1 for index, other in enumerate(others)})
                    results.add((evaluate(function, {**values, name: 0}), evaluate(function, {**values, name: 1})))
                if results in ({(0, 1)}, {(1, 0)}):
                    followed = (name, results == {(1, 0)})
            if followed is None:
                return source, path, inversions
            path.append(instance)
            inversions += followed[1]
            net = connected[followed[0]]


def read_chain_record(path):
    problems = []
    positions = defaultdict(dict)
    edges = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "edge"]:
        problems.append(f"{path}:1: header is not chain, position, instance, edge")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("rise", "fall") \
                or not fields[2]:
            problems.append(f"{path}:{number}: line not understood: {line!r}")
            continue
        chain, position = int(fields[0]), int(fields[1])
        if position in positions[chain]:
            problems.append(f"{path}:{number}: chain {chain} position {position} listed twice")
        positions[chain][position] = fields[2]
        edges[fields[2]] = fields[3]
    return positions, edges, problems


def read_pad_table(path):
    rows = []
    row = None
    for line in open(path):
        match = re.match(r"^\s*\* - (.*)$", line)
        if match:
            row = [match.group(1).strip()]
            rows.append(row)
            continue
        match = re.match(r"^\s{5,}- ?(.*)$", line)
        if match and row is not None:
            row.append(match.group(1).strip())
        elif not line.strip() or not line.startswith(" "):
            row = None
    header = next((row for row in rows if row[:2] == ["pad", "name"]), None)
    if header is None:
        sys.exit(f"FAIL scan hand-off: no pad table in {path}")
    pads = {}
    for row in rows:
        if len(row) == len(header) and row[0].isdigit():
            entry = dict(zip(header, row))
            pads[entry["name"].strip("`")] = (int(entry["pad"]), entry["instance"].strip("`"))
    return pads


def read_shift_constraints(path):
    text = open(path).read()
    clock = re.search(r"^create_clock\s+(?:-name\s+(\S+)\s+)?-period\s+([\d.]+)(\s+-waveform\s+\{([^}]*)\})?"
                      r"\s+\[get_ports\s+\{?(\w+)\}?\]", text, flags=re.M)
    if not clock:
        sys.exit(f"FAIL scan hand-off: no create_clock on a port in {path}")
    period = float(clock.group(2))
    rise, fall = (0.0, period / 2) if not clock.group(4) else tuple(float(value) for value in clock.group(4).split())
    delays = defaultdict(list)
    for line in text.splitlines():
        match = re.match(r"^set_(input|output)_delay\b(.*)$", line)
        if not match or "-clock_fall" in match.group(2):
            continue
        bound = re.search(r"-(max|min)\s+([\d.]+)", match.group(2))
        if not bound:
            sys.exit(f"FAIL scan hand-off: {path}: no -max or -min in {line!r}")
        delays[(match.group(1), bound.group(1))].append(float(bound.group(2)))
    needed = [(kind, bound) for kind in ("input", "output") for bound in ("max", "min") if (kind, bound) not in delays]
    if needed:
        sys.exit(f"FAIL scan hand-off: {path} lacks {', '.join(f'{kind} {bound}' for kind, bound in needed)} delays")
    return {"port": clock.group(5), "period": period, "rise": rise, "fall": fall,
            "input_max": max(delays[("input", "max")]), "input_min": min(delays[("input", "min")]),
            "output_max": max(delays[("output", "max")]), "output_min": min(delays[("output", "min")])}


# chains as the netlist has them

def trace_chains(design, problems, used):
    netlist = design.netlist
    scan_flops = [name for name, (cell, pins) in netlist.instances.items()
                  if design.cells.get(cell) and design.cells[cell].kind == "flop" and design.cells[cell].scan_in]
    links = {}
    following = defaultdict(list)
    tied = []
    for flop in scan_flops:
        cell = design.cell(flop)
        net = design.pins(flop).get(cell.scan_in)
        if net is None:
            problems.append(f"{flop}: scan input {cell.scan_in} unconnected")
            continue
        source, path, inversions = design.back(net)
        if source[0] == "port":
            key = source
        elif source[0] in netlist.instances and source[1] in design.cell(source[0]).state_outputs:
            key = source[0]
            inversions += design.cell(source[0]).state_outputs[source[1]]
        elif unused_spare_flop(flop, used) and design.value(net, ()) == 0:
            if design.value(design.pins(flop).get(cell.scan_enable, "undriven"), ()) != 0:
                problems.append(f"{flop}: spare flop with its scan input tied low, but not its scan enable")
            tied.append(flop)
            continue
        else:
            problems.append(f"{flop}: scan input traced to {source[0]}/{source[1]}, neither a flop nor a port")
            continue
        links[flop] = (source, path, inversions)
        following[key].append(flop)

    chains = []
    for chain in range(CHAINS):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        order = []
        key = ("port", scan_in)
        seen = set()
        while following.get(key):
            if len(following[key]) > 1:
                problems.append(f"chain {chain}: {key if isinstance(key, str) else key[1]} feeds the scan inputs of "
                                f"{', '.join(sorted(following[key]))}")
                break
            flop = following[key][0]
            if flop in seen:
                problems.append(f"chain {chain}: loops back to {flop}")
                break
            seen.add(flop)
            order.append(flop)
            key = flop
        input_pads = [step for step in links[order[0]][1] if design.cell(step).kind == "pad"] if order else []

        # output side: pad, gate with test_mode, last flop
        gate = None
        output_pads = []
        tail = None
        tail_inversions = 0
        source, path, inversions = design.back(scan_out)
        output_pads = [step for step in path if design.cell(step).kind == "pad"]
        if source[0] in netlist.instances and design.cell(source[0]).kind == "comb":
            instance, pin = source
            cell = design.cell(instance)
            function = cell.functions[pin]
            connected = design.pins(instance)
            origins = {name: design.back(connected[name]) for name in function_pins(function)}
            mode_pins = [name for name, origin in origins.items() if origin[0] == ("port", "test_mode")]
            data_pins = [name for name in origins if name not in mode_pins]
            if len(mode_pins) == 1 and len(data_pins) == 1:
                mode, data = mode_pins[0], data_pins[0]
                off = {evaluate(function, {mode: 0, data: value}) for value in (0, 1)}
                on = (evaluate(function, {mode: 1, data: 0}), evaluate(function, {mode: 1, data: 1}))
                if off == {0} and on in ((0, 1), (1, 0)):
                    data_source, data_path, data_inversions = origins[data]
                    gate = {"instance": instance, "cell": cell.name, "data": data, "mode": mode,
                            "buffers_after": len(path) - len(output_pads),
                            "data_path": data_path}
                    if data_source[0] in netlist.instances and design.cell(data_source[0]).kind == "flop":
                        tail = data_source[0]
                        tail_inversions = data_inversions + inversions + (on == (1, 0)) + \
                            design.cell(tail).state_outputs.get(data_source[1], 0)
        if gate is None:
            problems.append(f"chain {chain}: {scan_out} is not driven by a gate of a flop with test_mode "
                            f"(found {source[0]}/{source[1] if len(source) > 1 else ''})")
        elif tail != (order[-1] if order else None):
            problems.append(f"chain {chain}: {scan_out} is gated from {tail}, but the chain from {scan_in} ends on "
                            f"{order[-1] if order else 'no flop'}")
        if len(input_pads) != 1:
            problems.append(f"chain {chain}: {len(input_pads)} pad cells between {scan_in} and the first flop")
        if len(output_pads) != 1:
            problems.append(f"chain {chain}: {len(output_pads)} pad cells between the gate and {scan_out}")

        elements = sum(sum(1 for step in links[flop][1] if design.cell(step).kind != "pad") for flop in order)
        if gate:
            elements += len(gate["data_path"]) + gate["buffers_after"]
        inverters = sum(links[flop][2] for flop in order) + tail_inversions
        chains.append({"chain": chain, "scan_in": scan_in, "scan_out": scan_out, "order": order, "gate": gate,
                       "input_pad": input_pads[0] if input_pads else None,
                       "output_pad": output_pads[0] if output_pads else None,
                       "inversions": inverters, "elements": elements})

    on_chains = {flop for chain in chains for flop in chain["order"]}
    for flop in scan_flops:
        if flop not in on_chains and flop in links:
            problems.append(f"{flop}: on no chain from a scan input")
    for chain in chains:
        for position, flop in enumerate(chain["order"]):
            if unused_spare_flop(flop, used):
                problems.append(f"chain {chain['chain']} position {position}: {flop} is a spare flop")
    return chains, tied


def clock_edges(design, flops, clock_port):
    test_ports = (("test_mode", 1),)
    edges = {}
    sources = defaultdict(int)
    gates = defaultdict(set)
    for flop in flops:
        cell = design.cell(flop)
        source, path, inversions = design.clock_source(design.pins(flop)[cell.clock], test_ports)
        rising = (inversions % 2 == 0) != cell.falling
        edges[flop] = ("rise" if rising else "fall") if source == ("port", clock_port) else None
        sources[source[1] if source[0] == "port" else f"{source[0]}/{source[1]}"] += 1
        for step in path:
            if design.cell(step).kind == "clock gate" or design.single_input(step) is None:
                gates[step].add(flop)
    return edges, sources, gates


def compare_record(chains, record, record_edges, traced_edges, problems):
    for chain in chains:
        positions = record[chain["chain"]]
        listed = [positions.get(position) for position in range(max(positions) + 1 if positions else 0)]
        if None in listed:
            problems.append(f"chain {chain['chain']}: the record has gaps in its positions")
        traced = chain["order"]
        for position in range(max(len(listed), len(traced))):
            want = listed[position] if position < len(listed) else None
            have = traced[position] if position < len(traced) else None
            if want != have:
                problems.append(f"chain {chain['chain']} position {position}: the record lists {want or 'no flop'}, "
                                f"the netlist traces {have or 'no flop'}")
        for name in traced:
            if name in record_edges and traced_edges.get(name) != record_edges[name]:
                problems.append(f"{name}: the record gives the {record_edges[name]} edge, the netlist's clock "
                                f"gives {traced_edges.get(name) or 'no clock from the clock pin'}")
    extra = set(record) - set(range(CHAINS))
    if extra:
        problems.append(f"the record has chains {sorted(extra)} beyond 0 to {CHAINS - 1}")
    listed_all = [name for chain in record.values() for name in chain.values()]
    traced_all = {name for chain in chains for name in chain["order"]}
    for name in sorted(set(listed_all) - traced_all):
        problems.append(f"{name}: in the record, on no traced chain")
    for name in sorted(traced_all - set(listed_all)):
        problems.append(f"{name}: on a traced chain, missing from the record")


# flush pattern: the scan outputs by cycle, for chains of the given shift lengths

def flush_vectors(lengths):
    # The clock rises at the start of a cycle and the inputs change after it, so the edge of cycle k takes the bit
    # driven in cycle k - 1.
    cycles = 2 * max(lengths)
    stream = [FLUSH_BITS[cycle % len(FLUSH_BITS)] for cycle in range(cycles + 1)]
    vectors = []
    for cycle in range(cycles + 1):
        expected = []
        for length in lengths:
            if cycle >= length and cycle > 0:
                expected.append("H" if stream[cycle - length] == "1" else "L")
            else:
                expected.append("X")
        vectors.append((cycle > 0, stream[cycle], "".join(expected)))
    return vectors


def nanoseconds(value):
    return f"{value:g}ns"


def write_stil(path, netlist, timing, vectors, held, lengths):
    inputs = [port for port in netlist.port_order if netlist.ports[port] == "input"]
    outputs = [port for port in netlist.port_order if netlist.ports[port] == "output"]
    clock = timing["port"]
    scan_in = [f"scan_in[{chain}]" for chain in range(CHAINS)]
    scan_out = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    fixed = [port for port in inputs if port not in scan_in and port != clock]
    others = [port for port in outputs if port not in scan_out]

    def group(names):
        return " + ".join(f'"{name}"' for name in names)

    lines = ["STIL 1.0;", "",
             "Header {",
             '  Title "Taranto-OCM scan chain flush, 0011 through all four chains";',
             "}", "", "Signals {"]
    lines += [f'  "{port}" {"In" if netlist.ports[port] == "input" else "Out"};' for port in netlist.port_order]
    lines += ["}", "", "SignalGroups {",
              f"  \"scan_in\" = '{group(scan_in)}';",
              f"  \"scan_out\" = '{group(scan_out)}';",
              f"  \"held_inputs\" = '{group(fixed)}';",
              f"  \"other_outputs\" = '{group(others)}';",
              f"  \"data_inputs\" = '\"held_inputs\" + \"scan_in\"';",
              f"  \"all_outputs\" = '\"scan_out\" + \"other_outputs\"';",
              "}", "",
              "ScanStructures {"]
    for chain, length in enumerate(lengths):
        lines += [f'  ScanChain "chain{chain}" {{',
                  f"    ScanLength {length};",
                  f'    ScanIn "{scan_in[chain]}";',
                  f'    ScanOut "{scan_out[chain]}";',
                  '    ScanEnable "scan_en";',
                  f'    ScanMasterClock "{clock}";',
                  "  }"]
    lines += ["}", "",
              "Timing {",
              '  WaveformTable "shift" {',
              f"    Period '{nanoseconds(timing['period'])}';",
              "    Waveforms {",
              f"      \"{clock}\" {{ 0 {{ '{nanoseconds(timing['rise'])}' D; }} "
              f"P {{ '{nanoseconds(timing['rise'])}' U; '{nanoseconds(timing['fall'])}' D; }} }}",
              f"      \"data_inputs\" {{ 01 {{ '{nanoseconds(timing['input'])}' D/U; }} }}",
              f"      \"all_outputs\" {{ LHX {{ '0ns' X; '{nanoseconds(timing['strobe'])}' L/H/X; }} }}",
              "    }", "  }", "}", "",
              'PatternBurst "flush_burst" {', '  PatList { "flush"; }', "}", "",
              'PatternExec {', '  PatternBurst "flush_burst";', "}", "",
              'Pattern "flush" {', '  W "shift";']
    first = True
    for pulse, bit, expected in vectors:
        if first:
            lines.append(f'  V {{ "{clock}" = 0; "held_inputs" = {"".join(held[port] for port in fixed)}; '
                         f'"scan_in" = {bit * CHAINS}; "other_outputs" = {"X" * len(others)}; '
                         f'"scan_out" = {expected}; }}')
            first = False
        else:
            lines.append(f'  V {{ "{clock}" = {"P" if pulse else "0"}; "scan_in" = {bit * CHAINS}; '
                         f'"scan_out" = {expected}; }}')
    lines.append("}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# capture: what an ATPG tool starts from

# Spare cells whose faults no pattern can reach: every input is tied, or is a clock that only a spare clock gate
# with its enables tied low passes on, and no output is read but that gate's clock to the spare flops. Their tie
# cells must hold spare inputs alone.
def spare_cells(design):
    netlist = design.netlist

    def spare(name):
        match = SPARE_CELL.fullmatch(name)
        return match and match.group(1) != "tie"

    def gated_off(net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or not spare(driver[0]):
            return False
        cell = design.cell(driver[0])
        enables = [design.pins(driver[0]).get(cell.gate_pins.get(role)) for role in ("enable", "test")]
        return cell.kind == "clock gate" and driver[1] == cell.gate_pins.get("out") and \
            all(net is not None and design.value(net, ()) == 0 for net in enables)

    untestable = []
    in_use = []
    ties = []
    for name, (cell_name, pins) in sorted(netlist.instances.items()):
        match = SPARE_CELL.fullmatch(name)
        if not match or not design.cells.get(cell_name):
            continue
        if match.group(1) == "tie":
            loads = [load for net in pins.values() for load, _ in netlist.loads.get(net, [])]
            (ties if all(load != "port" and spare(load) for load in loads) else in_use).append(name)
            continue
        cell = design.cell(name)
        held = True
        for pin in cell.inputs():
            net = pins.get(pin)
            if net is not None and design.value(net, ()) is not None:
                continue
            if cell.kind == "flop" and pin == cell.clock and net is not None and gated_off(net):
                continue
            if cell.kind == "clock gate" and pin == cell.gate_pins.get("clock") and net is not None:
                continue
            held = False
        for pin in cell.outputs():
            net = pins.get(pin)
            for instance, load_pin in netlist.loads.get(net, []) if net else []:
                if instance == "port" or not (SPARE_FLOP.fullmatch(instance) and load_pin == design.cell(instance).clock):
                    held = False
        (untestable if held else in_use).append(name)
    return untestable, in_use, ties


def atpg_figures(design, chains, gates, rtl, tied):
    netlist = design.netlist
    figures = {}
    untestable, in_use, ties = spare_cells(design)
    figures["spare_cells"] = untestable
    figures["spare_in_use"] = in_use
    figures["spare_ties"] = ties
    figures["spare_kinds"] = [(name, design.cell(name).name) for name in untestable]
    held = set(untestable)
    flops = [name for name, (cell, _) in netlist.instances.items()
             if design.cells.get(cell) and design.cells[cell].kind == "flop"]
    latches = [name for name, (cell, _) in netlist.instances.items()
               if design.cells.get(cell) and design.cells[cell].kind == "latch"]
    on_chains = {flop for chain in chains for flop in chain["order"]}
    off = []
    for flop in flops:
        if flop in on_chains:
            continue
        if flop in tied:
            reason = "spare flop, tied off from the chains"
        elif not design.cell(flop).scan_in:
            reason = "no scan input"
        else:
            reason = "its scan input is reached from no chain"
        off.append((flop, design.cell(flop).name, reason))
    figures["flops"] = len(flops)
    figures["on_chains"] = len(on_chains)
    figures["off_chains"] = off
    figures["latches"] = latches

    # forward from every SRAM output through combinational cells
    macros = sorted(name for name, (cell, _) in netlist.instances.items()
                    if design.cells.get(cell) and design.cells[cell].kind == "macro")
    reach = {}
    other_sinks = {}
    for macro in macros:
        cell = design.cell(macro)
        start = [net for pin, net in design.pins(macro).items()
                 if cell.directions.get(pin.split("[")[0]) == "output" and not net.startswith("1'b")]
        seen = set(start)
        queue = deque(start)
        flops_reached = defaultdict(set)
        sinks = defaultdict(int)
        while queue:
            net = queue.popleft()
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port":
                    sinks[f"output {pin}"] += 1
                    continue
                load = design.cell(instance)
                if load.kind in ("comb", "pad"):
                    for output in load.outputs():
                        other = design.pins(instance).get(output)
                        if other and other not in seen:
                            seen.add(other)
                            queue.append(other)
                elif load.kind == "flop":
                    flops_reached[pin].add(instance)
                else:
                    sinks[f"{load.kind} {pin}"] += 1
        direct = {flop for flop in flops_reached.get("D", set())
                  if design.back(design.pins(flop)["D"])[0][0] == macro}
        reach[macro] = {"cell": cell.name, "outputs": len(start),
                        "used": sum(1 for net in start if netlist.loads.get(net)),
                        "data": flops_reached.get("D", set()),
                        "direct": direct,
                        "other_pins": {pin: len(names) for pin, names in flops_reached.items() if pin != "D"}}
        other_sinks[macro] = dict(sinks)
    figures["sram"] = reach
    figures["sram_sinks"] = other_sinks
    figures["sram_flops"] = set().union(*(entry["data"] for entry in reach.values()))
    figures["sram_direct"] = set().union(*(entry["direct"] for entry in reach.values()))

    # logic seen only by SRAM inputs, which capture cannot observe without a bypass
    observed = set()
    for net, loads in netlist.loads.items():
        if any(instance == "port" or design.cell(instance).kind in ("flop", "latch", "clock gate")
               for instance, _ in loads):
            observed.add(net)
    feeding = set()
    for macro in macros:
        cell = design.cell(macro)
        feeding.update(net for pin, net in design.pins(macro).items()
                       if cell.directions.get(pin.split("[")[0]) == "input" and not net.startswith("1'b"))
    for marked in (observed, feeding):
        queue = deque(marked)
        while queue:
            net = queue.popleft()
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port" or design.cell(driver[0]).kind not in ("comb", "pad"):
                continue
            for pin in design.cell(driver[0]).inputs():
                other = design.pins(driver[0]).get(pin)
                if other and other not in marked:
                    marked.add(other)
                    queue.append(other)
    shadow = [name for name, (cell, pins) in netlist.instances.items()
              if design.cells.get(cell) and design.cells[cell].kind == "comb" and design.cells[cell].inputs()
              and any(pins.get(pin) in feeding for pin in design.cells[cell].outputs())
              and not any(pins.get(pin) in observed for pin in design.cells[cell].outputs())]
    figures["shadow_cells"] = shadow
    figures["logic_cells"] = sum(1 for name, (cell, pins) in netlist.instances.items()
                                 if design.cells.get(cell) and design.cells[cell].kind == "comb"
                                 and design.cells[cell].inputs() and pins and name not in held)
    figures["sram_inputs"] = len({net for macro in macros for pin, net in design.pins(macro).items()
                                  if design.cell(macro).directions.get(pin.split("[")[0]) == "input"
                                  and design.value(net, ()) is None})

    # gates steered by test_mode after an SRAM output would form a bypass
    mode_nets = {"test_mode"}
    queue = deque(["test_mode"])
    mode_cells = set()
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                continue
            load = design.cell(instance)
            if load.kind in ("comb", "pad"):
                mode_cells.add(instance)
                for output in load.outputs():
                    other = design.pins(instance).get(output)
                    if other and other not in mode_nets:
                        mode_nets.add(other)
                        queue.append(other)
    after_sram = set()
    for macro in macros:
        cell = design.cell(macro)
        queue = deque(net for pin, net in design.pins(macro).items()
                      if cell.directions.get(pin.split("[")[0]) == "output")
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port" or design.cell(instance).kind not in ("comb", "pad"):
                    continue
                after_sram.add(instance)
                for output in design.cell(instance).outputs():
                    other = design.pins(instance).get(output)
                    if other and other not in seen:
                        seen.add(other)
                        queue.append(other)
    steered = sorted(after_sram & mode_cells)
    figures["bypass_cells"] = steered

    # clock gates and their test enable
    gate_rows = []
    for name, (cell_name, pins) in sorted(netlist.instances.items()):
        cell = design.cells.get(cell_name)
        if not cell or cell.kind != "clock gate" or name in held:
            continue
        test_pin = cell.gate_pins.get("test")
        net = pins.get(test_pin)
        source, path, inversions = design.back(net)
        ports = sorted(design.cone_ports(net))
        table = {(mode, scan): design.value(net, (("scan_en", scan), ("test_mode", mode)))
                 for mode in (0, 1) for scan in (0, 1)}
        driver = f"{source[0]} ({design.cell(source[0]).name})" if source[0] in netlist.instances else \
            f"{source[0]} {source[1]}"
        gate_rows.append({"instance": name, "cell": cell_name, "pin": test_pin, "net": net, "driver": driver,
                          "ports": ports, "table": table, "flops": len(gates.get(name, ()))})
    figures["clock_gates"] = gate_rows
    figures["clock_muxes"] = {name: len(clocked) for name, clocked in gates.items()
                              if design.cell(name).kind != "clock gate"}

    # the RTL: which files read test_mode, and which hold the SRAM macros
    if rtl:
        readers = []
        holders = []
        for file in sorted(os.listdir(rtl)):
            if not file.endswith((".sv", ".v")):
                continue
            text = open(os.path.join(rtl, file)).read()
            if re.search(r"\btest_mode\b", text):
                readers.append(file)
            if re.search(r"^\s*RM_IHPSG13_\w+\s+\w+", text, flags=re.M):
                holders.append(file)
        bypass_words = sorted({file for file in os.listdir(rtl) if file.endswith((".sv", ".v")) and
                               re.search(r"bypass", open(os.path.join(rtl, file)).read(), flags=re.I)})
        figures["rtl"] = {"test_mode": readers, "macros": holders, "bypass_words": bypass_words}
    return figures


def main():
    parser = argparse.ArgumentParser(description="scan chain description, flush test in STIL and ATPG figures")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("folder")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pads", default="doc/pads.rst")
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--rtl", default="rtl")
    options = parser.parse_args()
    used = used_spares("scan hand-off")

    for path in [options.netlist, options.chains, options.pads, options.sdc] + options.liberty:
        if not os.path.isfile(path):
            sys.exit(f"FAIL scan hand-off: no file {path}")
    cells = read_cells(options.liberty)
    try:
        netlist = Netlist(options.netlist)
    except (ValueError, IndexError) as error:
        sys.exit(f"FAIL scan hand-off: {error}")
    problems = netlist.connect(cells)
    if problems:
        fail(problems, f"{len(problems)} connections in {options.netlist} not understood")
    design = Design(netlist, cells)
    timing = read_shift_constraints(options.sdc)
    pads = read_pad_table(options.pads)

    problems = []
    for port in [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)] + \
            ["test_mode", "scan_en", "rst_n", timing["port"]]:
        if port not in netlist.ports:
            problems.append(f"the netlist has no port {port}")
        if port not in pads:
            problems.append(f"the pad table has no pin {port}")
    if problems:
        fail(problems, "pins missing")

    chains, tied = trace_chains(design, problems, used)
    record, record_edges, record_problems = read_chain_record(options.chains)
    problems += record_problems
    traced = [flop for chain in chains for flop in chain["order"]]
    edges, clock_sources, gates = clock_edges(design, traced, timing["port"])
    for source, count in clock_sources.items():
        if source != timing["port"]:
            problems.append(f"{count} flops are clocked from {source}, not from {timing['port']}, in test mode")
    compare_record(chains, record, record_edges, edges, problems)
    for chain in chains:
        for pin, pad in (("scan_in", chain["input_pad"]), ("scan_out", chain["output_pad"])):
            listed = pads[chain[pin]][1]
            if pad != listed:
                problems.append(f"{chain[pin]}: the pad table gives {listed}, the netlist {pad}")
        order = chain["order"]
        falling = [index for index, flop in enumerate(order) if edges.get(flop) == "fall"]
        if falling and falling != list(range(len(order) - len(falling), len(order))):
            problems.append(f"chain {chain['chain']}: a falling-edge flop stands before the tail")
        if len(falling) > 1:
            problems.append(f"chain {chain['chain']}: {len(falling)} falling-edge flops at the tail")
        chain["falling"] = len(falling)
        chain["shift"] = len(order) - len(falling)

    # scan enable and reset in test mode
    enable_buffers = set()
    depth = 0
    for flop in traced:
        cell = design.cell(flop)
        source, path, inversions = design.back(design.pins(flop)[cell.scan_enable])
        if source != ("port", "scan_en") or inversions % 2:
            problems.append(f"{flop}: scan enable from {source[0]}/{source[1]}, {inversions} inversions")
        enable_buffers.update(step for step in path if design.cell(step).kind != "pad")
        depth = max(depth, sum(1 for step in path if design.cell(step).kind != "pad"))
    reset_by_pin = 0
    without_reset = 0
    for flop in traced:
        cell = design.cell(flop)
        net = design.pins(flop)[cell.clear] if cell.clear else "1'b1"
        released = design.value(net, (("rst_n", 1), ("test_mode", 1)))
        asserted = design.value(net, (("rst_n", 0), ("test_mode", 1)))
        if released != 1:
            problems.append(f"{flop}: reset not released with rst_n = 1 in test mode")
        elif asserted == 0:
            reset_by_pin += 1
        elif design.value(net, ()) == 1:
            without_reset += 1
        else:
            problems.append(f"{flop}: reset neither driven by rst_n nor tied off in test mode")
    if problems:
        fail(problems, f"{len(problems)} difference{'s' if len(problems) > 1 else ''} between the netlist's chains "
                       f"and {options.chains}")

    # timing of the tester cycle within the shift constraints
    timing["input"] = timing["rise"] + (timing["input_min"] + timing["input_max"]) / 2
    timing["strobe"] = timing["rise"] + timing["period"] - (timing["output_min"] + timing["output_max"]) / 2
    if not (timing["input_min"] <= timing["input"] - timing["rise"] <= timing["input_max"]) or \
            not (timing["period"] - timing["output_max"] <= timing["strobe"] - timing["rise"]
                 <= timing["period"] + timing["output_min"]) or not timing["fall"] < timing["strobe"]:
        sys.exit(f"FAIL scan hand-off: no tester cycle fits the delays of {options.sdc}")

    os.makedirs(options.folder, exist_ok=True)
    held = {port: "0" for port in netlist.ports}
    held.update({"test_mode": "1", "scan_en": "1", "rst_n": "1", "spi_cs_n": "1"})
    vectors = flush_vectors([chain["shift"] for chain in chains])
    stil = os.path.join(options.folder, "taranto_ocm_flush.stil")
    write_stil(stil, netlist, timing, vectors, held, [chain["shift"] for chain in chains])
    compares = sum(character != "X" for _, _, expected in vectors for character in expected)

    figures = atpg_figures(design, chains, gates, options.rtl, set(tied))
    settings = {"pads": pads, "timing": timing, "edges": edges, "held": held, "vectors": len(vectors),
                "compares": compares, "enable_buffers": len(enable_buffers), "enable_depth": depth,
                "reset_by_pin": reset_by_pin, "without_reset": without_reset, "tied": tied}
    write_description(os.path.join(options.folder, "taranto_ocm_scan_chains.txt"), options.netlist, design, chains,
                      settings)
    write_figures(os.path.join(options.folder, "taranto_ocm_atpg_start.txt"), options.netlist, figures, settings)

    for chain in chains:
        print(f"chain {chain['chain']}: {chain['scan_in']} (pad {pads[chain['scan_in']][0]}) to {chain['scan_out']} "
              f"(pad {pads[chain['scan_out']][0]}), {len(chain['order'])} flops, {chain['shift']} shift cycles, "
              f"{chain['inversions']} inversions, gate {chain['gate']['instance']} ({chain['gate']['cell']}), "
              f"agrees with the record")
    print(f"flush: {len(vectors)} vectors at {timing['period']:g} ns, {compares} strobes, written to {stil}")
    print(f"ATPG figures: {figures['on_chains']} of {figures['flops']} flops on chains, {len(figures['sram_flops'])} "
          f"with an SRAM output in the D cone, {len(figures['clock_gates'])} clock gates, "
          f"{len(figures['bypass_cells'])} bypass gates")
    if tied or figures["spare_cells"] or figures["spare_in_use"]:
        print(f"spares: {len(tied)} spare flops tied off from the chains, {len(figures['spare_cells'])} spare cells with "
              f"untestable faults, {len(figures['spare_in_use'])} in use, {len(figures['spare_ties'])} tie cells")
    used_flops = [f"{flop} (chain {chain['chain']} position {position})" for chain in chains
                  for position, flop in enumerate(chain["order"]) if flop in used]
    if used_flops:
        print(f"used spare flops on the chains: {', '.join(used_flops)}")


def write_description(path, netlist, design, chains, settings):
    pads = settings["pads"]
    timing = settings["timing"]
    edges = settings["edges"]
    flops = [flop for chain in chains for flop in chain["order"]]
    clock = timing["port"]
    lines = [f"Taranto-OCM scan chains of {netlist}", "",
             "Settings", "",
             f"  {'pin':12}{'pad':>5}  {'shift':8}{'capture':8}",
             f"  {'test_mode':12}{pads['test_mode'][0]:>5}  {'1':8}{'1':8}",
             f"  {'scan_en':12}{pads['scan_en'][0]:>5}  {'1':8}{'0':8}",
             f"  {'rst_n':12}{pads['rst_n'][0]:>5}  {'1':8}{'1':8}",
             f"  {clock:12}{pads[clock][0]:>5}  {'pulsed':8}{'pulsed':8}", "",
             f"The shift clock is pin {clock} (pad {pads[clock][0]}) at {1000.0 / timing['period']:g} MHz, a period of "
             f"{timing['period']:g} ns with the rising edge at {timing['rise']:g} ns and the falling edge at "
             f"{timing['fall']:g} ns of the tester cycle.",
             f"The shift constraints let inputs change {timing['input_min']:g} to {timing['input_max']:g} ns after a "
             f"rising edge and hold outputs valid from {timing['output_max']:g} ns before the next rising edge to "
             f"{timing['output_min']:g} ns after it.",
             f"With test_mode = 1 every flop is clocked from {clock}, "
             f"{sum(1 for flop in flops if edges[flop] == 'rise')} on the rising edge and "
             f"{sum(1 for flop in flops if edges[flop] == 'fall')} on the falling edge.",
             f"rst_n alone drives the reset of {settings['reset_by_pin']} flops, and the other "
             f"{settings['without_reset']} have their reset pin tied high.",
             f"scan_en reaches the scan enable of all {len(flops)} flops through a tree of "
             f"{settings['enable_buffers']} buffers, at most {settings['enable_depth']} deep, with no inversion."]
    if settings["tied"]:
        lines.append(f"The {len(settings['tied'])} spare flops are on no chain, and their scan input and scan enable are "
                     f"tied low.")
    lines += ["", "Chains", "",
              f"  {'chain':6}{'scan-in':13}{'pad':>4}  {'scan-out':13}{'pad':>4}  {'flops':>6}{'shift':>7}"
              f"{'inv':>5}  {'output gate':24}{'cell':16}"]
    for chain in chains:
        gate = chain["gate"]
        lines.append(f"  {chain['chain']:<6}{chain['scan_in']:13}{pads[chain['scan_in']][0]:>4}  "
                     f"{chain['scan_out']:13}{pads[chain['scan_out']][0]:>4}  {len(chain['order']):>6}"
                     f"{chain['shift']:>7}{chain['inversions']:>5}  {gate['instance']:24}{gate['cell']:16}")
    lines += ["",
              "flops counts the flip-flops of a chain, shift the clock cycles from scan-in to scan-out, and inv the "
              "inverting elements between them."]

    held = settings["held"]
    ones = [port for port in sorted(held) if held[port] == "1" and port not in ("test_mode", "scan_en", "rst_n")]
    lines += ["", "Flush test (taranto_ocm_flush.stil)", "",
              f"Cycle 0 sets test_mode, scan_en and rst_n to 1, {', '.join(ones)} to 1 and every other input to 0, "
              f"with {clock} low.",
              f"Cycles 1 to {settings['vectors'] - 1} pulse {clock} and drive the same repeating {FLUSH_BITS} on all "
              f"four scan inputs, cycle 0 giving the first bit.",
              f"Inputs change at {timing['input']:g} ns and the scan outputs are strobed at {timing['strobe']:g} ns of "
              f"each {timing['period']:g} ns cycle.",
              "scan_out[n] in cycle k shows the scan_in[n] bit of cycle k - s, where s is the chain's shift count, "
              "and is not compared (X) while the chain fills.",
              f"The file holds {settings['compares']} compared bits."]

    for chain in chains:
        gate = chain["gate"]
        falling = " (its last flop is clocked on the falling edge and passes its bit on in the same cycle)" \
            if chain["falling"] else ""
        lines += ["", f"Chain {chain['chain']}", "",
                  f"  scan-in       {chain['scan_in']} (pad {pads[chain['scan_in']][0]}, {chain['input_pad']})",
                  f"  scan-out      {chain['scan_out']} (pad {pads[chain['scan_out']][0]}, {chain['output_pad']})",
                  f"  length        {len(chain['order'])} flops, {chain['shift']} shift cycles{falling}",
                  f"  first flop    {chain['order'][0]}",
                  f"  last flop     {chain['order'][-1]}",
                  f"  output gate   {gate['instance']} ({gate['cell']}), pin {gate['data']} from the last flop, pin "
                  f"{gate['mode']} from test_mode, 0 while test_mode = 0",
                  f"  inversions    {chain['inversions']}",
                  f"  path cells    {chain['elements']} buffers, delay cells or inverters besides the pads", "",
                  f"  {'position':>8}  {'edge':5} {'cell':18}instance"]
        for position, flop in enumerate(chain["order"]):
            lines.append(f"  {position:>8}  {edges[flop]:5} {design.cell(flop).name:18}{flop}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_figures(path, netlist, figures, settings):
    sram = figures["sram"]
    edges = settings["edges"]
    lines = [f"Taranto-OCM ATPG starting figures from {netlist}", "",
             f"  flip-flops                                 {figures['flops']:>6}",
             f"  on the four chains                         {figures['on_chains']:>6}",
             f"  not on a chain                             {len(figures['off_chains']):>6}",
             f"  on the rising edge of clk in test mode     {sum(1 for edge in edges.values() if edge == 'rise'):>6}",
             f"  on the falling edge of clk in test mode    {sum(1 for edge in edges.values() if edge == 'fall'):>6}",
             f"  reset by rst_n in test mode                {settings['reset_by_pin']:>6}",
             f"  without reset                              {settings['without_reset']:>6}",
             f"  latches                                    {len(figures['latches']):>6}",
             f"  clock gates                                {len(figures['clock_gates']):>6}",
             f"  flops behind a clock gate                  {sum(row['flops'] for row in figures['clock_gates']):>6}",
             f"  flops behind a clock multiplexer           {sum(figures['clock_muxes'].values()):>6}",
             f"  SRAM macros                                {len(sram):>6}",
             f"  flops with an SRAM output in the D cone    {len(figures['sram_flops']):>6}",
             f"  of them loaded straight from the SRAM pin  {len(figures['sram_direct']):>6}",
             f"  SRAM input nets that are not constant      {figures['sram_inputs']:>6}",
             f"  cells seen only by SRAM inputs             {len(figures['shadow_cells']):>6}",
             f"  logic cells (gates and buffers)            {figures['logic_cells']:>6}"]
    if figures["spare_cells"] or figures["spare_in_use"] or figures["spare_ties"]:
        lines += [f"  spare cells with untestable faults         {len(figures['spare_cells']):>6}",
                  f"  spare cells in use                         {len(figures['spare_in_use']):>6}",
                  f"  tie cells of the spares                    {len(figures['spare_ties']):>6}"]
    lines.append("")
    for flop, cell, reason in figures["off_chains"]:
        lines.append(f"  off chain: {flop} ({cell}), {reason}")
    if figures["off_chains"]:
        lines.append("")

    lines += ["SRAM outputs in capture", "",
              "The SRAM outputs are not controlled in capture, so every flop whose D input cone reaches one "
              "combinationally captures an unknown value.", "",
              f"  {'SRAM instance':36}{'cell':34}{'outputs':>8}{'used':>6}{'flops':>7}{'direct':>8}  other loads"]
    for macro, entry in sram.items():
        others = ", ".join(f"{count} {pin}" for pin, count in sorted(entry["other_pins"].items()))
        sinks = ", ".join(f"{count} {sink}" for sink, count in sorted(figures["sram_sinks"][macro].items()))
        lines.append(f"  {macro:36}{entry['cell']:34}{entry['outputs']:>8}{entry['used']:>6}{len(entry['data']):>7}"
                     f"{len(entry['direct']):>8}  {', '.join(filter(None, [others, sinks])) or 'none'}")
    by_block = defaultdict(int)
    for flop in figures["sram_flops"]:
        by_block[".".join(flop.split(".")[:-1]) or flop] += 1
    lines += ["", "  by block: " + ", ".join(f"{count} in {block}" for block, count in sorted(by_block.items())),
              "", "The cells seen only by SRAM inputs (gates and buffers) drive addresses, data and controls of the SRAMs "
              "and reach no flop or pin, so capture cannot observe their faults."]

    if figures["spare_cells"] or figures["spare_in_use"]:
        kinds = Counter(design_cell for _, design_cell in figures["spare_kinds"])
        lines += ["", "Spare cells", "",
                  f"The {len(figures['spare_cells'])} spare cells have every input tied low, but for the clock of each "
                  f"spare clock gate, which joins the core clock tree, and the clock of each spare flop, which comes "
                  f"from a spare clock gate whose enable and test enable are tied low. No output is read but that "
                  f"gate's clock to its flops, so no pattern can excite or observe a fault in them, and ATPG counts "
                  f"those faults as untestable. The spare cells are counted apart from the logic cells and clock gates "
                  f"above, and their {len(figures['spare_ties'])} tie cells hold spare inputs alone.",
                  "", "  by cell: " + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items()))]
        if figures["spare_in_use"]:
            lines.append(f"  in use, counted with the logic: {', '.join(figures['spare_in_use'][:8])}"
                         f"{' and more' if len(figures['spare_in_use']) > 8 else ''}")

    lines += ["", "Clock gates", "",
              "The test enable is given for test_mode, scan_en = 00, 01, 10 and 11.", ""]
    for row in figures["clock_gates"]:
        table = " ".join(str(row["table"][(mode, scan)]) for mode in (0, 1) for scan in (0, 1))
        lines.append(f"  {row['instance']} ({row['cell']}): {row['pin']} on {row['net']} from {row['driver']}, "
                     f"inputs {', '.join(row['ports'])}, values {table}, clocks {row['flops']} flops")

    bypass = figures["bypass_cells"]
    lines += ["", "SRAM bypass", ""]
    if bypass:
        lines.append(f"  netlist: {len(bypass)} gates after an SRAM output are steered by test_mode, such as "
                     f"{', '.join(bypass[:8])}")
    else:
        lines.append("  netlist: no gate after an SRAM output is steered by test_mode, so no path shows an SRAM's "
                     "inputs while its outputs are unknown")
    if "rtl" in figures:
        rtl = figures["rtl"]
        shared = sorted(set(rtl["test_mode"]) & set(rtl["macros"]))
        lines.append(f"  RTL: test_mode is read in {', '.join(rtl['test_mode'])}, the SRAMs are instantiated in "
                     f"{', '.join(rtl['macros'])}, {len(shared)} files do both and {len(rtl['bypass_words'])} "
                     f"mention a bypass")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

if __name__ == "__main__":
    main()
