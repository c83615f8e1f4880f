import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: flip_stil.py PATTERN.stil CYCLE PIN FLIPPED.stil")
    source, cycle, pin, target = sys.argv[1:]
    cycle = int(cycle)
    text = open(source).read()

    groups = {}
    for name, members in re.findall(r'"([^"]+)"\s*=\s*\'([^\']*)\';', text):
        groups[name] = [member.strip().strip('"') for member in members.split("+")]

    def signals(name):
        if name not in groups:
            return [name]
        return [signal for member in groups[name] for signal in signals(member)]

    # the one expected character of the pin in the vector of that cycle turns over
    pattern = re.search(r"^Pattern\s+\"[^\"]+\"\s*\{", text, flags=re.M)
    if not pattern:
        sys.exit(f"{source} has no Pattern")
    vectors = list(re.finditer(r"\bV\s*\{([^}]*)\}", text[pattern.end():]))
    if cycle >= len(vectors):
        sys.exit(f"{source} has {len(vectors)} vectors, no cycle {cycle}")
    vector = vectors[cycle]
    for assignment in re.finditer(r'"([^"]+)"\s*=\s*(\w+);', vector.group(1)):
        names = signals(assignment.group(1))
        if pin not in names:
            continue
        value = assignment.group(2)
        index = names.index(pin)
        if value[index] not in "LH":
            sys.exit(f"cycle {cycle} does not strobe {pin} ({value[index]})")
        flipped = value[:index] + ("H" if value[index] == "L" else "L") + value[index + 1:]
        start = pattern.end() + vector.start(1) + assignment.start(2)
        with open(target, "w") as stream:
            stream.write(text[:start] + flipped + text[start + len(value):])
        print(f"cycle {cycle} pin {pin}: {value[index]} turned to {flipped[index]} in {target}")
        return
    sys.exit(f"cycle {cycle} assigns nothing to {pin}")


if __name__ == "__main__":
    main()
