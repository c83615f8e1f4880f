import re
import sys

TOKEN = re.compile(r'"[^"]*"|\'[^\']*\'|//[^\n]*|[{};=:]|[^\s{};=:"\']+')


class StilError(Exception):
    pass


class Reader:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith("//")]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise StilError(f"file ends where {expected or 'more'} was expected")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise StilError(f"{expected!r} expected, found {token!r} (token {self.position})")
        return token

    def name(self):
        token = self.take()
        if token.startswith('"'):
            return token[1:-1]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            raise StilError(f"name expected, found {token!r} (token {self.position})")
        return token


def picoseconds(expression):
    match = re.fullmatch(r"'\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*'", expression)
    if not match:
        raise StilError(f"time {expression} not understood")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    if value != int(value):
        raise StilError(f"time {expression} is not a whole picosecond")
    return int(value)


# The reader takes the subset of IEEE 1450-1999 that a flush or a plain vector test needs, and stops on every other
# construct, so that the simulated vectors are exactly those of the file.
def parse(text):
    reader = Reader(text)
    design = {"signals": {}, "order": [], "groups": {}, "tables": {}, "bursts": {}, "exec": None, "patterns": {},
              "chains": {}}
    reader.take("STIL")
    if reader.take() != "1.0":
        raise StilError("only STIL 1.0 is read")
    reader.take(";")

    while reader.peek() is not None:
        block = reader.take()
        if block == "Header":
            reader.take("{")
            while reader.peek() != "}":
                keyword = reader.take()
                if keyword not in ("Title", "Date", "Source"):
                    raise StilError(f"Header statement {keyword} not understood")
                if not reader.take().startswith('"'):
                    raise StilError(f"Header {keyword} takes a string")
                reader.take(";")
            reader.take("}")

        elif block == "Signals":
            reader.take("{")
            while reader.peek() != "}":
                signal = reader.name()
                kind = reader.take()
                if kind not in ("In", "Out"):
                    raise StilError(f"signal {signal} of type {kind}, only In and Out are read")
                if signal in design["signals"]:
                    raise StilError(f"signal {signal} declared twice")
                design["signals"][signal] = kind
                design["order"].append(signal)
                reader.take(";")
            reader.take("}")

        elif block == "SignalGroups":
            reader.take("{")
            while reader.peek() != "}":
                group = reader.name()
                reader.take("=")
                expression = reader.take()
                if not expression.startswith("'"):
                    raise StilError(f"group {group}: expression expected")
                members = []
                for part in expression[1:-1].split("+"):
                    part = part.strip()
                    member = part[1:-1] if part.startswith('"') and part.endswith('"') else part
                    if not re.fullmatch(r'[^"\s]+', member):
                        raise StilError(f"group {group}: member {part!r} not understood")
                    members += expand(design, member)
                if group in design["groups"] or group in design["signals"]:
                    raise StilError(f"group {group} declared twice")
                design["groups"][group] = members
                reader.take(";")
            reader.take("}")

        elif block == "ScanStructures":
            if reader.peek() != "{":
                reader.name()
            reader.take("{")
            while reader.peek() != "}":
                reader.take("ScanChain")
                chain = reader.name()
                if chain in design["chains"]:
                    raise StilError(f"scan chain {chain} declared twice")
                statements = {}
                reader.take("{")
                while reader.peek() != "}":
                    keyword = reader.take()
                    if keyword not in ("ScanLength", "ScanIn", "ScanOut", "ScanEnable", "ScanMasterClock"):
                        raise StilError(f"ScanChain {chain}: statement {keyword} not understood")
                    if keyword in statements:
                        raise StilError(f"ScanChain {chain}: {keyword} given twice")
                    value = reader.take()
                    if keyword == "ScanLength":
                        if not value.isdigit() or int(value) == 0:
                            raise StilError(f"ScanChain {chain}: length {value} not understood")
                        value = int(value)
                    else:
                        value = value[1:-1] if value.startswith('"') and value.endswith('"') else value
                        wanted = "Out" if keyword == "ScanOut" else "In"
                        if design["signals"].get(value) != wanted:
                            raise StilError(f"ScanChain {chain}: {keyword} {value} is not a declared {wanted} signal")
                    statements[keyword] = value
                    reader.take(";")
                reader.take("}")
                for keyword in ("ScanLength", "ScanIn", "ScanOut"):
                    if keyword not in statements:
                        raise StilError(f"ScanChain {chain} has no {keyword}")
                design["chains"][chain] = statements
            reader.take("}")

        elif block == "Timing":
            if reader.peek() != "{":
                reader.name()
            reader.take("{")
            while reader.peek() != "}":
                if reader.take() != "WaveformTable":
                    raise StilError(f"Timing holds only WaveformTable blocks, found {reader.tokens[reader.position - 1]}")
                table_name = reader.name()
                table = {"period": None, "waveforms": {}}
                reader.take("{")
                while reader.peek() != "}":
                    keyword = reader.take()
                    if keyword == "Period":
                        table["period"] = picoseconds(reader.take())
                        reader.take(";")
                    elif keyword == "Waveforms":
                        read_waveforms(reader, design, table)
                    else:
                        raise StilError(f"WaveformTable statement {keyword} not understood")
                reader.take("}")
                if table["period"] is None:
                    raise StilError(f"WaveformTable {table_name} has no Period")
                design["tables"][table_name] = table
            reader.take("}")

        elif block == "PatternBurst":
            burst = reader.name()
            reader.take("{")
            reader.take("PatList")
            reader.take("{")
            patterns = []
            while reader.peek() != "}":
                patterns.append(reader.name())
                reader.take(";")
            reader.take("}")
            reader.take("}")
            design["bursts"][burst] = patterns

        elif block == "PatternExec":
            if reader.peek() != "{":
                reader.name()
            reader.take("{")
            if design["exec"] is not None:
                raise StilError("more than one PatternExec")
            design["exec"] = {}
            while reader.peek() != "}":
                keyword = reader.take()
                if keyword not in ("PatternBurst", "Timing"):
                    raise StilError(f"PatternExec statement {keyword} not understood")
                design["exec"][keyword] = reader.name()
                reader.take(";")
            reader.take("}")

        elif block == "Pattern":
            pattern = reader.name()
            reader.take("{")
            statements = []
            while reader.peek() != "}":
                keyword = reader.take()
                if keyword in ("W", "WaveformTable"):
                    statements.append(("W", reader.name()))
                    reader.take(";")
                elif keyword in ("V", "Vector"):
                    reader.take("{")
                    assignments = []
                    while reader.peek() != "}":
                        target = reader.name()
                        reader.take("=")
                        value = reader.take()
                        if not re.fullmatch(r"[A-Za-z0-9]+", value):
                            raise StilError(f"vector data {value!r} not understood")
                        reader.take(";")
                        assignments.append((target, value))
                    reader.take("}")
                    statements.append(("V", assignments))
                else:
                    raise StilError(f"Pattern statement {keyword} not understood")
            reader.take("}")
            design["patterns"][pattern] = statements

        else:
            raise StilError(f"block {block} not understood")
    return design


def expand(design, name):
    if name in design["signals"]:
        return [name]
    if name in design["groups"]:
        return list(design["groups"][name])
    raise StilError(f"{name} is neither a signal nor a group declared before it")


def read_waveforms(reader, design, table):
    reader.take("{")
    while reader.peek() != "}":
        signals = expand(design, reader.name())
        reader.take("{")
        while reader.peek() != "}":
            characters = reader.take()
            if not re.fullmatch(r"[A-Za-z0-9]+", characters):
                raise StilError(f"waveform characters {characters!r} not understood")
            events = [[] for _ in characters]
            reader.take("{")
            while reader.peek() != "}":
                time = picoseconds(reader.take())
                codes = reader.take().split("/")
                reader.take(";")
                if len(codes) not in (1, len(characters)):
                    raise StilError(f"{len(codes)} events for the {len(characters)} characters {characters}")
                for index in range(len(characters)):
                    code = codes[0] if len(codes) == 1 else codes[index]
                    if code not in ("D", "U", "L", "H", "X"):
                        raise StilError(f"event {code} not understood")
                    events[index].append((time, code))
            reader.take("}")
            for signal in signals:
                for character, wave in zip(characters, events):
                    if (signal, character) in table["waveforms"]:
                        raise StilError(f"waveform {character} of {signal} defined twice")
                    if [time for time, _ in wave] != sorted(time for time, _ in wave):
                        raise StilError(f"events of waveform {character} of {signal} out of order")
                    table["waveforms"][(signal, character)] = wave
        reader.take("}")
    reader.take("}")


# the vectors of the one pattern, with the timing that the testbench applies

def vectors(design):
    if design["exec"] is None or "PatternBurst" not in design["exec"]:
        raise StilError("no PatternExec with a PatternBurst")
    burst = design["bursts"].get(design["exec"]["PatternBurst"])
    if burst is None:
        raise StilError(f"no PatternBurst {design['exec']['PatternBurst']}")
    if len(burst) != 1 or burst[0] not in design["patterns"]:
        raise StilError(f"the burst must name exactly one declared pattern, it names {burst}")
    statements = design["patterns"][burst[0]]

    table_name = None
    state = {}
    rows = []
    for kind, content in statements:
        if kind == "W":
            if content not in design["tables"]:
                raise StilError(f"no WaveformTable {content}")
            if table_name not in (None, content):
                raise StilError("the pattern changes its WaveformTable")
            table_name = content
            continue
        if table_name is None:
            raise StilError("a vector comes before any W statement")
        for target, value in content:
            signals = expand(design, target)
            if len(signals) != len(value):
                raise StilError(f"vector {len(rows)}: {len(value)} characters for the {len(signals)} signals of {target}")
            for signal, character in zip(signals, value):
                state[signal] = character
        missing = [signal for signal in design["order"] if signal not in state]
        if missing:
            raise StilError(f"vector {len(rows)}: no value for {', '.join(missing[:4])}")
        rows.append(dict(state))
    if not rows:
        raise StilError("the pattern has no vectors")

    table = design["tables"][table_name]
    period = table["period"]
    waves = table["waveforms"]
    for (signal, character), wave in waves.items():
        for time, _ in wave:
            if not 0 <= time < period:
                raise StilError(f"waveform {character} of {signal} has an event at {time} ps, outside the period")
    inputs = [signal for signal in design["order"] if design["signals"][signal] == "In"]
    outputs = [signal for signal in design["order"] if design["signals"][signal] == "Out"]

    # one clock with a pulse; every other input one drive event, every output one strobe
    used = {(signal, row[signal]) for row in rows for signal in design["order"]}
    for signal, character in sorted(used):
        if (signal, character) not in waves:
            raise StilError(f"{signal} takes {character}, which WaveformTable {table_name} does not define for it")
    clocks = sorted({signal for signal, character in used if [code for _, code in waves[(signal, character)]] == ["U", "D"]})
    if len(clocks) != 1:
        raise StilError(f"one pulsed clock expected, found {clocks}")
    clock = clocks[0]
    rise = fall = off = None
    data_time = strobe_time = None
    for signal, character in sorted(used):
        wave = waves[(signal, character)]
        codes = [code for _, code in wave]
        if signal == clock:
            if codes == ["U", "D"]:
                if (rise, fall) not in ((None, None), (wave[0][0], wave[1][0])):
                    raise StilError(f"{clock} has two pulse shapes")
                rise, fall = wave[0][0], wave[1][0]
            elif codes == ["D"]:
                off = wave[0][0]
            else:
                raise StilError(f"clock waveform {character} of {clock} is neither a pulse nor low")
        elif design["signals"][signal] == "In":
            if codes not in (["D"], ["U"]):
                raise StilError(f"input waveform {character} of {signal} is not a single drive event")
            if data_time not in (None, wave[0][0]):
                raise StilError(f"inputs change at {data_time} and {wave[0][0]} ps; one time is read")
            data_time = wave[0][0]
        else:
            if codes[:1] == ["X"] and len(codes) == 2 and wave[0][0] == 0:
                wave = wave[1:]
            if len(wave) != 1 or wave[0][1] not in ("L", "H", "X"):
                raise StilError(f"output waveform {character} of {signal} is not a single strobe")
            if strobe_time not in (None, wave[0][0]):
                raise StilError(f"outputs are strobed at {strobe_time} and {wave[0][0]} ps; one time is read")
            strobe_time = wave[0][0]
    if off is not None and rise is not None and off != rise:
        raise StilError(f"{clock} goes low at {off} ps and rises at {rise} ps; the same time is read")
    if rise is None or data_time is None or strobe_time is None:
        raise StilError("no clock pulse, input event or strobe in the pattern")

    def drive(signal, character):
        codes = [code for _, code in waves[(signal, character)]]
        if signal == clock:
            return "P" if codes == ["U", "D"] else "0"
        return "1" if codes == ["U"] else "0"

    def strobe(signal, character):
        return waves[(signal, character)][-1][1]

    # each chain's output is first strobed once its length of shift pulses has filled it
    if not design["chains"]:
        raise StilError("no ScanStructures block")
    for chain, statements in sorted(design["chains"].items()):
        out = statements["ScanOut"]
        strobed = [number for number, row in enumerate(rows) if strobe(out, row[out]) != "X"]
        pulses = [number for number, row in enumerate(rows) if drive(clock, row[clock]) == "P"]
        if not strobed or not pulses:
            raise StilError(f"ScanChain {chain}: {out} is never strobed after a pulse")
        filled = sum(1 for number in pulses if number <= strobed[0])
        if filled != statements["ScanLength"]:
            raise StilError(f"ScanChain {chain}: length {statements['ScanLength']}, but {out} is first strobed "
                            f"after {filled} shift pulses")

    lines = [f"period_ps {period}", f"clock {clock} {rise} {fall}", f"input_ps {data_time}",
             f"strobe_ps {strobe_time}", f"inputs {len(inputs)}", *inputs, f"outputs {len(outputs)}", *outputs]
    compares = 0
    body = []
    for row in rows:
        driven = "".join(drive(signal, row[signal]) for signal in inputs)
        expected = "".join(strobe(signal, row[signal]) for signal in outputs)
        compares += sum(character != "X" for character in expected)
        body.append(f"{driven} {expected}")
    lines += [f"vectors {len(rows)}", f"compares {compares}"] + body
    return lines, len(rows), compares


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stil_vectors.py PATTERN.stil VECTORS.txt")
    source, target = sys.argv[1:]
    try:
        design = parse(open(source).read())
        lines, count, compares = vectors(design)
    except (StilError, OSError) as error:
        sys.exit(f"FAIL STIL: {source}: {error}")
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{source}: {count} vectors, {compares} strobed bits, written to {target}")
    for chain, statements in sorted(design["chains"].items()):
        print(f"{chain}: {statements['ScanIn']} to {statements['ScanOut']}, {statements['ScanLength']} cells")


if __name__ == "__main__":
    main()
