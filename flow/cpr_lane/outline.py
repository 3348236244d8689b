#!/usr/bin/env python3
# Lane outline from the synthesized netlist

import argparse
import glob
import math
import os
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    name = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def count_cells(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    # Take the floorplan settings beside this script, unless the environment sets them
    settings = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.mk"))
    settings.update({name: value for name, value in os.environ.items() if name.startswith("LANE_")})

    parser = argparse.ArgumentParser(description="Size the lane outline")
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--height", type=float, default=float(settings.get("LANE_HEIGHT", 136.0)))
    parser.add_argument("--utilization", type=float, default=float(settings.get("LANE_UTILIZATION", 0.58)))
    parser.add_argument("--min-width", type=float, default=float(settings.get("LANE_MIN_WIDTH", 150.0)))
    parser.add_argument("--margin", type=float, default=float(settings.get("LANE_CORE_MARGIN", 1.08)))
    parser.add_argument("--width", type=float, default=float(settings.get("LANE_WIDTH", 0.0)))
    parser.add_argument("--growth", type=float, default=float(settings.get("LANE_GROWTH", 0.01)))
    args = parser.parse_args()

    # Sum the cells and macros by their outlines
    lef_files = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lef_files += glob.glob(os.path.join(args.platform, "lef", "fakeram_*.lef"))
    sizes = read_sizes(lef_files)
    counts = count_cells(args.netlist)
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        sys.exit(f"outline: no outline for {', '.join(missing[:5])}")
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for name, count in counts.items():
        width, height = sizes[name]
        if name.startswith("fakeram"):
            macro_area += count * width * height
        else:
            cell_area += count * width * height
            cells += count

    # Keep the height, let the width follow the area
    width = (cell_area + macro_area) / args.utilization / args.height
    width = snap_up(max(width, args.min_width), 0.432)

    # Hold a frozen width while synthesis stays within its growth
    if args.width > 0.0:
        grown = (cell_area + macro_area) / (args.width * args.height) / args.utilization - 1.0
        if grown > args.growth:
            sys.exit(f"outline: the netlist needs {width:.3f} um, {grown:.1%} over the frozen width "
                     f"{args.width:.3f} um, which allows {args.growth:.0%}")
        width = args.width
    print(f"outline: {cells} cells of {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"{width:.3f} x {args.height:.3f} um at {(cell_area + macro_area) / (width * args.height):.3f}",
          file=sys.stderr)
    print(f"0 0 {width:.3f} {args.height:.3f}")
    print(f"{args.margin:.3f} {args.margin:.3f} {width - args.margin:.3f} {args.height - args.margin:.3f}")


if __name__ == "__main__":
    main()
