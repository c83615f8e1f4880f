import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+\[\]\']+|[(){}:;,]', text):
        yield match.group(0)


# each group as [name, arguments, attributes, children]
def parse(text):
    root = ["root", [], {}, []]
    stack = [root]
    pending = []
    stream = tokens(text)
    for token in stream:
        if token == "(":
            arguments = []
            for inner in stream:
                if inner == ")":
                    break
                if inner != ",":
                    arguments.append(inner.strip('"'))
            pending.append(("args", arguments))
        elif token == "{":
            name = pending[0][1] if pending and pending[0][0] == "word" else ""
            arguments = pending[1][1] if len(pending) > 1 else []
            group = [name, arguments, {}, []]
            stack[-1][3].append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            stack.pop()
            pending = []
        elif token == ":":
            pending.append(("colon", None))
        elif token == ";":
            if len(pending) >= 3 and pending[1][0] == "colon":
                stack[-1][2][pending[0][1]] = pending[2][1]
            pending = []
        else:
            pending.append(("word", token.strip('"')))
    return root


def children(group, name):
    return [child for child in group[3] if child[0] == name]


def expression(function):
    text = function.strip()
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"(!\1)", text)
    text = re.sub(r"\(([^()]*)\)'", r"(!(\1))", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<=[A-Za-z0-9_)])\s+(?=[A-Za-z_(~])", " & ", text)
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def state_block(kind, state):
    name = state[1][0]
    attributes = state[2]
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    lines = [f"  reg {name};"]
    if kind == "ff":
        clock = expression(attributes["clocked_on"])
        data = expression(attributes["next_state"])
        events = [f"posedge ({clock})"]
        if clear:
            events.append(f"posedge ({expression(clear)})")
        if preset:
            events.append(f"posedge ({expression(preset)})")
        lines.append(f"  always @({' or '.join(events)})")
        chain = []
        if clear:
            chain.append(f"if (({expression(clear)}) === 1'b1) {name} <= 1'b0;")
            chain.append(f"else if (({expression(clear)}) !== 1'b0) {name} <= 1'bx;")
        if preset:
            chain.append(f"else if (({expression(preset)}) === 1'b1) {name} <= 1'b1;")
            chain.append(f"else if (({expression(preset)}) !== 1'b0) {name} <= 1'bx;")
        chain.append(f"else {name} <= {data};")
        chain[0] = chain[0].removeprefix("else ")
        lines += ["    " + line for line in chain]
    else:
        enable = expression(attributes["enable"])
        data = expression(attributes["data_in"])
        lines.append("  always @*")
        chain = []
        if clear:
            chain.append(f"if (({expression(clear)}) === 1'b1) {name} = 1'b0;")
        chain.append(f"else if (({enable}) === 1'b1) {name} = {data};")
        chain.append(f"else if (({enable}) !== 1'b0 && {name} !== ({data})) {name} = 1'bx;")
        chain[0] = chain[0].removeprefix("else ")
        lines += ["    " + line for line in chain]
    if len(state[1]) > 1:
        lines.append(f"  wire {state[1][1]} = ~{name};")
    return lines


def model(cell):
    name = cell[1][0]
    if children(cell, "statetable"):
        raise ValueError(f"{name} has a state table, which needs a hand-written model")
    pins = [pin for pin in children(cell, "pin") if pin[2].get("direction") in ("input", "output", "inout")]
    for bus in children(cell, "bus"):
        raise ValueError(f"{name} has bus {bus[1][0]}")
    inputs = [pin[1][0] for pin in pins if pin[2]["direction"] == "input"]
    outputs = [pin for pin in pins if pin[2]["direction"] == "output"]
    lines = [f"module {name} ({', '.join(inputs + [pin[1][0] for pin in outputs])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin[1][0]};" for pin in outputs]
    for kind in ("ff", "latch"):
        for state in children(cell, kind):
            lines += state_block(kind, state)
    for pin in outputs:
        function = pin[2].get("function")
        if function is None:
            raise ValueError(f"{name}/{pin[1][0]} has no function")
        lines.append(f"  assign {pin[1][0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: liberty_cells.py LIBERTY OUTPUT KEPT_MODELS NETLIST...")
    liberty, output, keep, *netlists = sys.argv[1:]

    # cells with a hand-written model (pads, clock gate, clock mux) are left to it
    kept = set(re.findall(r"^\s*module\s+(\w+)", open(keep).read(), flags=re.M))
    used = set()
    unconnected = set()
    for netlist in netlists:
        text = open(netlist).read()
        used |= set(re.findall(r"^\s*(sg13g2_\w+)\s+\S", text, flags=re.M))
        unconnected |= set(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(\s*\)\s*;", text, flags=re.M))
    library = parse(open(liberty).read())
    cells = {cell[1][0]: cell for lib in children(library, "library") for cell in children(lib, "cell")}

    # pad fillers and corners have no Liberty view and no pins in the netlist
    empty = sorted(used - kept - set(cells))
    missing = [name for name in empty if name not in unconnected]
    if missing:
        sys.exit(f"no Liberty cell for {' '.join(missing)}")
    wanted = sorted((used - kept) & set(cells))
    with open(output, "w") as stream:
        stream.write("`timescale 1ns/1ps\n\n")
        for name in wanted:
            stream.write(model(cells[name]) + "\n\n")
        for name in empty:
            stream.write(f"module {name};\nendmodule\n\n")
    print(f"{len(wanted)} cell models and {len(empty)} empty ones written to {output}")


if __name__ == "__main__":
    main()
