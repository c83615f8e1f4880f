import re
import sys


def flop(text, name):
    match = re.search(r"^\s*sg13g2_sdf\w+\s+\\" + re.escape(name) + r"\$\w+\s*\((.*?)\);", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"{name} is not in the netlist")
    return match


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bypass_station.py NETLIST.v PORT BYPASSED.v")
    netlist, port, bypassed = sys.argv[1:]
    text = open(netlist).read()

    # each station register of the port takes the macro output that its capture register takes, a cycle early
    block = f"u_core.u_acquisition.u_snapshot_port_{port}"
    bits = sorted({int(bit) for bit in re.findall(re.escape(block) + r"\.station_word\[(\d+)\]\$", text)})
    if not bits:
        sys.exit(f"{block} has no station registers")
    for bit in bits:
        source = flop(text, f"{block}.read_word[{bit}]")
        data = re.search(r"\.D\(\s*(.*?)\s*\)", source.group(1), flags=re.S).group(1)
        target = flop(text, f"{block}.station_word[{bit}]")
        pins = re.sub(r"\.D\(\s*.*?\s*\)", lambda match: f".D({data} )", target.group(1), count=1, flags=re.S)
        text = text[:target.start(1)] + pins + text[target.end(1):]
    with open(bypassed, "w") as stream:
        stream.write(text)
    print(f"{len(bits)} station registers of {block} now skip the capture registers")


if __name__ == "__main__":
    main()
