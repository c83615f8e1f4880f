import os
import re
import sys

# The base's spare cells are named spare_I_KIND_K and held by tie cells spare_I_tie_K, and its spare flops are kept
# off the chains. A revision that puts spares to use names them, one a line, in the file that USED_SPARES gives;
# a used spare flop is then an ordinary scan flop.
SPARE_CELL = re.compile(r"spare_\d+_(\w+?)_\d+")
SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+")


def used_spares(check):
    path = os.environ.get("USED_SPARES", "")
    if not path:
        return set()
    if not os.path.isfile(path):
        sys.exit(f"FAIL {check}: no file {path} of used spares")
    names = set()
    for line in open(path):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        match = SPARE_CELL.fullmatch(name)
        if not match or match.group(1) == "tie":
            sys.exit(f"FAIL {check}: unparsed line in {path}: {line.rstrip()}")
        names.add(name)
    return names


def unused_spare_flop(name, used):
    return bool(SPARE_FLOP.fullmatch(name)) and name not in used
