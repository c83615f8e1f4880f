"""Make the patched copy of the sources for revision 1: the RTL, the bench and its cases, with design.json naming
the files inside the copy."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)
    shutil.copy("design.json", out / "design.json")

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply:\n{result.stderr}")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        sys.exit(f"patch left {rejects[0]}")

    design = json.loads((out / "design.json").read_text())
    inside = lambda path: str(out / path)
    design["files"] = [inside(path) for path in design["files"]]
    design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [inside(path) for path in design["bench"]["data"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out}: {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} bench runs, "
          f"{len(args.patches)} patches")


if __name__ == "__main__":
    main()
