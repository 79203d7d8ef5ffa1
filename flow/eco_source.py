#!/usr/bin/env python3
"""Copy the released sources and apply an ECO's patches to the copy."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests", "design.json", "flow/design_files.py"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design file of the copy, with paths from the project's root")
    parser.add_argument("--rtl-list", required=True, help="patched rtl files, from the project's root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for item in COPIED:
        source = pathlib.Path(item)
        target = out / item
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    # a patch must apply exactly, without fuzz or offset guesses that could hide a stale hunk
    for patch in args.patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out)],
                                    stdin=text, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco source: {patch} does not apply")

    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    # the bench runs from the project's root, so a bench that takes the folder of its cases is
    # pointed at the patched copy's
    bench_files = " ".join(pathlib.Path(name).read_text() for name in design["bench"]["files"])
    if "cases=%s" in bench_files:
        design["bench"]["plusargs"] = [f"{item} +cases={prefix}tests/cases" for item in design["bench"]["plusargs"]]
    pathlib.Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    pathlib.Path(args.rtl_list).write_text(" ".join(design["files"]) + "\n")
    print(f"eco source: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
