#!/usr/bin/env python3
# SLVT share of the lane's cells

import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def masters_of_def(path):
    masters = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    masters.append(match.group(2))
    return masters


def masters_of_verilog(path):
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module",):
                masters.append(match.group(1))
    return masters


def share(masters):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for master in masters:
        if master.startswith(PHYSICAL):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            counts[THRESHOLDS[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of cells")
    parser.add_argument("layouts", nargs="+", help="DEF or Verilog netlists")
    parser.add_argument("--limit", type=float, default=0.35)
    args = parser.parse_args()

    failed = False
    for path in args.layouts:
        masters = masters_of_def(path) if path.endswith(".def") else masters_of_verilog(path)
        counts = share(masters)
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no standard cells found")
            failed = True
            continue
        slvt = counts["SLVT"] / total
        verdict = "PASS" if slvt <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {total} cells, SLVT {counts['SLVT']} ({slvt:.1%}), "
              f"LVT {counts['LVT']} ({counts['LVT'] / total:.1%}), "
              f"RVT {counts['RVT']} ({counts['RVT'] / total:.1%}), limit {args.limit:.0%}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
