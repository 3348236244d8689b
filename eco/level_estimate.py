#!/usr/bin/env python3
"""Estimate of the flat clock table from a top survey and a lane survey."""
import argparse
import re
import statistics
import sys

import clock_report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--lane", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--group-prefix", default="clock_top_tap_")
    arguments = parser.parse_args()
    for corner, top_path, lane_path in zip(("SS", "FF"), arguments.top, arguments.lane):
        top = clock_report.read_rows(top_path)
        lane = clock_report.read_rows(lane_path)
        pins = {row["instance"]: row["mid"] for row in top.values() if re.fullmatch(r"u_lane\d", row["instance"])}
        if len(pins) != 4:
            sys.exit(f"level estimate: {len(pins)} lane clock pins in {top_path}")
        registers = [row["mid"] for row in lane.values() if row["kind"] == "register"]
        lanes = [pin + value for pin in pins.values() for value in registers]
        groups = {}
        for row in top.values():
            if row["kind"] not in ("register", "latch"):
                continue
            group = clock_report.group_of(top, row, arguments.group_prefix)
            key = group + (" latches" if row["kind"] == "latch" else "")
            groups.setdefault(key, []).append(row["mid"])
        own = [value for values in groups.values() for value in values]
        worst = max(max(lanes) - min(own), max(own) - min(lanes))
        print(f"{corner}: lane pins " + ", ".join(f"{name} {value:.1f}" for name, value in sorted(pins.items())))
        for key in sorted(groups):
            values = groups[key]
            print(f"{corner}:   top {key:14s} {len(values):5d}  {min(values):6.1f} / {statistics.fmean(values):6.1f} / {max(values):6.1f}")
        print(f"{corner}: lanes {min(lanes):.1f} to {max(lanes):.1f} ps (mean {statistics.fmean(lanes):.1f}), "
              f"top {min(own):.1f} to {max(own):.1f} ps (mean {statistics.fmean(own):.1f}), worst pair {worst:.1f} ps")


if __name__ == "__main__":
    main()
