import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM = "$FLOW_HOME/platforms/ihp-sg13g2"
KIT_SRAM = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"


def load(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in load(include).items():
            if isinstance(value, list):
                config[key] = config.get(key, []) + value
            else:
                config.setdefault(key, value)
    return config


def expand(text, variables):
    def value(match):
        name = match[1]
        if name in variables:
            return expand(variables[name], variables)
        if name in os.environ:
            return os.environ[name]
        sys.exit(f"handoff_lists: ${name} in {text} is neither an entry of [vars] nor set")
    return re.sub(r"\$(\w+)", value, text)


def existing(candidates, what):
    for pattern in candidates:
        found = sorted(glob.glob(pattern))
        if found:
            return found[0]
    sys.exit(f"handoff_lists: no Liberty for {what} ({candidates[0]})")


# A macro of the kit takes the platform's copy of its view before the kit's, as the flow does. Where the
# kit has no view at the corner's temperature (the SRAMs stop at -55 C), the one at the same voltage serves.
def macro_liberty(macro, corner, variables):
    own = macro.get("lib", {})
    if corner["name"] in own or corner.get("role") in own:
        return expand(own.get(corner["name"], own.get(corner.get("role"))), variables)
    name = macro["name"]
    process_voltage = "_".join(corner["name"].split("_")[:2])
    folders = [expand(PLATFORM + "/lib", variables), expand(KIT_SRAM + "/lib", variables)]
    return existing([f"{folder}/{name}_{corner['name']}.lib" for folder in folders]
                    + [f"{folder}/{name}_{process_voltage}_*.lib" for folder in folders],
                    f"{name} at {corner['name']}")


def corners(config, variables):
    listed = {}
    for corner in config.get("corner", []):
        kit = [f"{PLATFORM}/lib/sg13g2_stdcell_{corner['name']}.lib"]
        files = [expand(file, variables) for file in corner.get("lib", kit) + corner.get("extra_lib", [])]
        files += [macro_liberty(macro, corner, variables) for macro in config.get("macro", [])]
        for file in files:
            if not os.path.isfile(file):
                sys.exit(f"handoff_lists: {file} of corner {corner['name']} is missing")
        rules = expand(corner.get("rcx", PLATFORM + "/rcx_patterns.rules"), variables)
        role = corner.get("role", "typical")
        rc = corner.get("rc", {"slow": "max", "typical": "nom", "fast": "min"}.get(role))
        if rc is None:
            sys.exit(f"handoff_lists: corner {corner['name']} has the role {role}, which takes no RC")
        listed[corner["name"]] = {"liberty": files, "rules": rules, "rc": rc}
    if not listed:
        sys.exit("handoff_lists: the configuration lists no [[corner]]")
    return listed


def modes(config):
    listed = {mode["name"]: mode for mode in config.get("mode", [])}
    if not listed:
        sys.exit("handoff_lists: the configuration lists no [[mode]]")
    return listed


# Sign-off reads the files of a mode in turn from the project's root, and each file sources the common
# environment itself. The copy takes every sourced file in at its source line.
def flatten(path, without, lines):
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["source"] and len(words) == 2:
                lines.append(f"# {words[1]}, sourced here\n")
                flatten(words[1], without, lines)
            elif words[:1] and words[0] in without:
                lines.append(f"# left out here: {line.strip()}\n")
            else:
                lines.append(line if line.endswith("\n") else line + "\n")
    return lines


def sdc(mode, without):
    lines = [f"# mode {mode['name']} as sign-off reads it: {', '.join(mode['sdc'])}\n"]
    for name, value in mode.get("vars", {}).items():
        lines.append(f"set {name} {{{value}}}\n")
    for path in mode["sdc"]:
        flatten(path, without, lines)
    lines.append("\n# The layout has its clock tree, and sign-off times every clock propagated.\n")
    lines.append("set_propagated_clock [all_clocks]\n")
    return "".join(lines)


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("what", choices=["corners", "modes", "tcl", "sdc"])
    parser.add_argument("mode", nargs="?")
    parser.add_argument("--without", action="append", default=[])
    parser.add_argument("--rc", help="only the corners that take this RC (max, nom, min)")
    arguments = parser.parse_args()

    config = load(arguments.config)
    variables = config.get("vars", {})
    if arguments.what == "corners":
        listed = corners(config, variables)
        print(" ".join(name for name, corner in listed.items() if arguments.rc in (None, corner["rc"])))
    elif arguments.what == "modes":
        print(" ".join(modes(config)))
    elif arguments.what == "tcl":
        print("set view_modes [dict create]")
        for name, mode in modes(config).items():
            print(f"dict set view_modes {name} {tcl_list(mode['sdc'])}")
        print("set view_corners [dict create]")
        for name, corner in corners(config, variables).items():
            print(f"dict set view_corners {name} liberty {tcl_list(corner['liberty'])}")
            print(f"dict set view_corners {name} rules {{{corner['rules']}}}")
            print(f"dict set view_corners {name} rc {corner['rc']}")
    else:
        listed = modes(config)
        if arguments.mode not in listed:
            sys.exit(f"handoff_lists: no mode {arguments.mode} in {arguments.config}")
        sys.stdout.write(sdc(listed[arguments.mode], arguments.without))


if __name__ == "__main__":
    main()
