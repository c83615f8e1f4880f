import argparse
import hashlib
import json
import re
import sys

LINE = re.compile(r"^views timing: mode (\S+) corner (\S+) period (\S+) setup (\S+) hold (\S+) spef (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--def", dest="layout", required=True, help="the layout's DEF, as sign-off lists it")
    parser.add_argument("--share", type=float, default=0.02, help="allowed difference, share of the mode's period")
    parser.add_argument("--corners", required=True, help="corners that must be timed, separated by spaces")
    parser.add_argument("--modes", required=True, help="modes that must be timed, separated by spaces")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    failures = []

    try:
        with open(arguments.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL views timing: sign-off's report {arguments.report}: {error}")
    with open(arguments.layout, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    listed = report.get("inputs", {}).get(arguments.layout)
    if listed != digest:
        sys.exit(f"FAIL views timing: {arguments.report} was not made on {arguments.layout} "
                 f"(sign-off read {listed}, the layout is {digest})")
    figures = report.get("figures", {})

    timed = {}
    for path in arguments.logs:
        with open(path) as file:
            for line in file:
                if not line.startswith("views timing:"):
                    continue
                match = LINE.match(line.strip())
                if not match:
                    failures.append(f"unparsed line in {path}: {line.strip()}")
                    continue
                mode, corner, period, setup, hold, spef = match.groups()
                try:
                    timed[mode, corner] = (float(period), float(setup), float(hold), spef)
                except ValueError:
                    failures.append(f"unparsed figure in {path}: {line.strip()}")

    rows = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            if (mode, corner) not in timed:
                failures.append(f"mode {mode} at {corner} was not timed")
                continue
            period, setup, hold, spef = timed[mode, corner]
            bound = arguments.share * period
            for side, own in (("setup", setup), ("hold", hold)):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    failures.append(f"sign-off's report has no figure {key}")
                    continue
                difference = own - figures[key]
                rows.append(f"{mode:6s} {corner:16s} {side:5s} {own:8.3f} {figures[key]:8.3f} {difference:+7.3f} "
                            f"{bound:6.3f}  {spef}")
                if abs(difference) > bound:
                    failures.append(f"{side} of mode {mode} at {corner} on {spef}: {own:.3f} ns against "
                                    f"sign-off's {figures[key]:.3f} ns, {difference:+.3f} ns, over {bound:.3f} ns "
                                    f"({arguments.share:.0%} of {period:g} ns)")

    print("mode   corner           side    views sign-off    diff  bound  SPEF")
    print("\n".join(rows))
    for failure in failures:
        print(f"FAIL views timing: {failure}")
    if failures:
        sys.exit(1)
    print(f"views timing: {len(rows)} slacks within {arguments.share:.0%} of the period of sign-off's")


if __name__ == "__main__":
    main()
