import re
import sys

MACRO = "u_core.u_snapshot_a.u_macro"
PORT = r"u_core\.u_acquisition\.u_snapshot_port_a\."
STATION = re.compile(r"\( (" + PORT + r"station_word\\\[0\\\]\S*) Q \)")
CAPTURE = re.compile(r"\( (" + PORT + r"read_word\\\[0\\\]\S*) Q \)")

if len(sys.argv) != 3:
    sys.exit("usage: bus_plan_bad.py ROUTED.def BAD.def")

with open(sys.argv[1]) as source:
    text = source.read()

macro = re.search(r"^\s*- " + re.escape(MACRO) + r" \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
corner = re.search(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not (macro and corner and units):
    sys.exit("bus_plan_bad.py: no snapshot A macro, kept-out blockage or units in " + sys.argv[1])
dbu = int(units.group(1))
macro_x, macro_y = int(macro.group(1)), int(macro.group(2))
corner_x0, corner_y0, corner_x1, corner_y1 = map(int, corner.groups())
middle_x = (corner_x0 + corner_x1) // 2
middle_y = (corner_y0 + corner_y1) // 2

# cell in the corner
components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
end_components = text.index("END COMPONENTS")
text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) + 1} ;"
        + text[components.end():end_components]
        + f"    - bus_plan_bad_cell sg13g2_buf_1 + PLACED ( {middle_x} {middle_y} ) N ;\n"
        + text[end_components:])

# bit 0 of replay port A runs from its capture flop straight into the correlator row, past the station
start = text.index("\nNETS ")
end = text.index("END NETS")
statements = re.split(r"(?<=;\n)", text[start:end])
station_net = [index for index, statement in enumerate(statements) if STATION.search(statement)]
capture_net = [index for index, statement in enumerate(statements) if CAPTURE.search(statement)]
if len(station_net) != 1 or len(capture_net) != 1 or station_net == capture_net:
    sys.exit("bus_plan_bad.py: no single net on the station and capture flop of bit 0")
capture_pin = CAPTURE.search(statements[capture_net[0]]).group(0)
statements[capture_net[0]] = CAPTURE.sub("", statements[capture_net[0]], count=1)
statements[station_net[0]] = STATION.sub(lambda match: capture_pin, statements[station_net[0]], count=1)

# wires over snapshot A and in the corner, on a net of their own
wire_y = macro_y + 20 * dbu
statements.append(f"    - bus_plan_bad_wire\n"
                  f"      + ROUTED Metal2 ( {macro_x + 20 * dbu} {wire_y} ) ( {macro_x + 60 * dbu} * )\n"
                  f"      NEW Metal4 ( {middle_x} {middle_y} ) ( * {middle_y + 20 * dbu} ) ;\n")
nets = "".join(statements)
count = re.match(r"\nNETS (\d+) ;", nets)
nets = f"\nNETS {int(count.group(1)) + 1} ;" + nets[count.end():]
text = text[:start] + nets + text[end:]

with open(sys.argv[2], "w") as target:
    target.write(text)
