#!/usr/bin/env python3
# Routed layout against slack, router markers and constraint gaps
# A miss passes only where signoff/pending lists it under this script's own
# key, routed_timing_LEVEL or routed_markers_LEVEL.

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_timing(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("mode", "stage", "corner", "setup_wns", "hold_wns", "setup_gaps"):
            figures[words[0]] = words[1]
    for key in ("mode", "corner", "setup_wns", "hold_wns", "setup_gaps"):
        if key not in figures:
            raise ValueError(f"{path}: no {key} line")
    return figures


def count_markers(path):
    match = re.search(r"^markers (\d+)$", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"{path}: no markers line")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    failures = 0

    # Judge each mode and corner
    for path in args.timing:
        try:
            figures = read_timing(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        name = f"{figures['mode']} {figures['corner']}"
        setup = float(figures["setup_wns"])
        hold = float(figures["hold_wns"])
        gaps = int(figures["setup_gaps"])
        listed = f"routed_timing_{args.level}" in pending
        if gaps:
            print(f"FAIL {name}: {gaps} lines of unconstrained endpoints or other gaps")
            failures += 1
        if setup < 0 or hold < 0:
            verdict = "LISTED" if listed else "FAIL"
            print(f"{verdict} {name}: setup {setup:.1f} ps, hold {hold:.1f} ps")
            failures += 0 if listed else 1
        else:
            print(f"PASS {name}: setup {setup:.1f} ps, hold {hold:.1f} ps, no gaps")

    # Judge the router's markers
    try:
        markers = count_markers(args.drc)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        markers = None
        failures += 1
    if markers is not None:
        listed = f"routed_markers_{args.level}" in pending
        if markers == 0:
            print("PASS router: no markers")
        elif listed:
            print(f"LISTED router: {markers} markers")
        else:
            print(f"FAIL router: {markers} markers")
            failures += 1

    print(f"check_routed: {args.level}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
