#!/usr/bin/env python3
# Top outline from the lane's view

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def lane_size(lef):
    """Width and height of the cpr_lane macro in a LEF."""
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro == "cpr_lane" and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    sys.exit(f"outline: no SIZE of cpr_lane in {lef}")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Size the top outline about the lanes")
    parser.add_argument("lef")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    strip = float(settings["TOP_PORT_STRIP"])
    east_strip = float(settings["TOP_EAST_STRIP"])
    spine = float(settings["TOP_SPINE"])
    channel = float(settings["TOP_ROW_CHANNEL"])
    margin = float(settings["TOP_CORE_MARGIN"])

    # Two lanes and the spine across, two rows and the channel up
    width, height = lane_size(args.lef)
    die_width = round(2 * width + spine + strip + east_strip, 3)
    die_height = round(2 * height + channel + 2 * strip, 3)

    # Core on whole sites and rows, a margin inside the die
    left = math.ceil(margin / SITE_WIDTH - 1e-9) * SITE_WIDTH
    bottom = math.ceil(margin / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    right = left + math.floor((die_width - 2 * left) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    top = bottom + math.floor((die_height - 2 * bottom) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
    print(f"0 0 {die_width:.3f} {die_height:.3f}")
    print(f"{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}")
    print(f"outline: lane {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um", file=sys.stderr)


if __name__ == "__main__":
    main()
