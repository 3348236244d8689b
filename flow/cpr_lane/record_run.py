#!/usr/bin/env python3
# Record of a placement run

import argparse
import csv
import os
import re
import sys

MODES = ("func", "capture", "mbist", "shift")
TIMED_MODES = ("func", "capture", "mbist")
STAGES = (("3_3_place_gp", "global placement, before repair"),
          ("3_place", "placed and repaired"))
COLUMNS = ("run", "state", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2")


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[0] in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                figures[words[0]] = float(words[1])
            if line.startswith("Startpoint"):
                break
    missing = {"setup_wns", "setup_tns", "hold_wns", "hold_tns"} - figures.keys()
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))}")
    return figures


def read_paths(path, count):
    """Return start, end, slack and the cells on the way of the first paths."""
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "cells": [], "end": "", "slack": None}
            elif current is not None and line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif current is not None and re.search(r"\(VIOLATED\)|\(MET\)", line) and "slack" in line:
                current["slack"] = float(line.split()[0])
                paths.append(current)
                current = None
                if len(paths) == count:
                    break
            elif current is not None:
                match = re.search(r"\s\S+/\S+ \((\w+)\)\s*$", line)
                if match and match.group(1) not in current["cells"][-1:]:
                    current["cells"].append(match.group(1))
            if line.startswith("Path Type: min"):
                break
    return paths


def read_log_figure(path, pattern):
    if not os.path.exists(path):
        return ""
    found = ""
    with open(path) as log:
        for line in log:
            match = re.search(pattern, line)
            if match:
                found = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description="Record a placement run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--state", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--runs", required=True)
    args = parser.parse_args()

    # Read every stage and mode
    figures = {}
    paths = {}
    for stage, _ in STAGES:
        for mode in MODES:
            report = os.path.join(args.timing, f"{stage}.{mode}.txt")
            figures[stage, mode] = read_figures(report)
            paths[stage, mode] = read_paths(report, 5)
    summary = {}
    with open(os.path.join(args.timing, "summary.txt")) as text:
        for line in text:
            name, value = line.split()
            summary[name] = value
    overflow = read_log_figure(os.path.join(args.logs, "3_3_place_gp.log"), r"Final overflow: ([\d.]+)")
    if not overflow:
        sys.exit("record_run: no final overflow in the global placement log")

    # Add one row for each stage
    os.makedirs(args.runs, exist_ok=True)
    table = os.path.join(args.runs, "runs.csv")
    new_table = not os.path.exists(table)
    with open(table, "a", newline="") as handle:
        writer = csv.writer(handle)
        if new_table:
            writer.writerow(COLUMNS)
        for stage, _ in STAGES:
            worst = min(figures[stage, mode]["setup_wns"] for mode in TIMED_MODES)
            total = min(figures[stage, mode]["setup_tns"] for mode in TIMED_MODES)
            hold = min(figures[stage, mode]["hold_wns"] for mode in MODES)
            last = stage == STAGES[-1][0]
            writer.writerow([args.run, args.state, stage, f"{worst:.1f}", f"{total:.1f}", f"{hold:.1f}",
                             overflow if stage == "3_3_place_gp" else "",
                             summary["illegal"] if last else "",
                             summary["cell_area"] if last else ""])

    # Write the worst paths, before and after repair
    lines = [f"Run {args.run}", "=" * (4 + len(args.run)), "",
             f"State ``{args.state}``, outline {summary['outline'].replace('x', ' x ')} um, "
             f"{summary['cells']} cells of {summary['cell_area']} um2, "
             f"utilization {summary['utilization']}, final overflow {overflow}. "
             "Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - stage", "     - mode", "     - setup WNS", "     - setup TNS", "     - hold WNS"]
    for stage, _ in STAGES:
        for mode in MODES:
            value = figures[stage, mode]
            lines += [f"   * - {stage}", f"     - {mode}", f"     - {value['setup_wns']:.1f}",
                      f"     - {value['setup_tns']:.1f}", f"     - {value['hold_wns']:.1f}"]
    for stage, title in STAGES:
        heading = f"Worst paths, {title}"
        lines += ["", heading, "-" * len(heading), "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - mode", "     - slack", "     - start", "     - end", "     - cells on the way"]
        for mode in TIMED_MODES:
            for path in paths[stage, mode][:3]:
                cells = " ".join(path["cells"][1:-1]) or "none"
                lines += [f"   * - {mode}", f"     - {path['slack']:.1f}", f"     - ``{path['start']}``",
                          f"     - ``{path['end']}``", f"     - {cells}"]
    with open(os.path.join(args.runs, f"{args.run}.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"record_run: wrote {args.runs}/{args.run}.rst and a row of {table}")


if __name__ == "__main__":
    main()
