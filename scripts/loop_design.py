#!/usr/bin/env python3
"""Design descriptions of the frequency loop repair, from the release's own."""

import argparse
import json
import pathlib
import sys


def patched(path, source):
    # Point RTL and bench files at the patched copy
    if path.startswith(("rtl/", "tb/")):
        return f"{source}/{path}"
    return path


def tests_of(entry):
    # Names of the tests that one bench entry runs
    for word in entry.split():
        if word.startswith("+test="):
            return word[len("+test="):].split(",")
    return []


def add_test(plusargs, after, test):
    # Run the new test in the same entry as the one it follows
    entries = [entry for entry in plusargs if after in tests_of(entry)]
    if len(entries) != 1:
        sys.exit(f"loop_design: {len(entries)} bench entries run {after}, expected one")
    return [entry.replace(f"{after}", f"{after},{test}", 1) if entry in entries else entry for entry in plusargs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", type=pathlib.Path, help="the release's design JSON")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--source", required=True, help="folder of the patched RTL and bench")
    parser.add_argument("--after", default="first_frame", help="bench test that the new test follows")
    parser.add_argument("--test", default="freq_edge", help="bench test of the repair")
    args = parser.parse_args()

    design = json.loads(args.release.read_text())
    design["files"] = [patched(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path, args.source) for path in bench["files"]]
    bench["plusargs"] = add_test(bench["plusargs"], args.after, args.test)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")
    moved = sum(path.startswith(args.source) for path in design["files"] + bench["files"])
    print(f"loop_design: {args.output}, {moved} files from {args.source}, bench runs {bench['plusargs']}")


if __name__ == "__main__":
    main()
