#!/usr/bin/env python3
"""Frozen placement exceptions of an ECO"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO_SIZE = re.compile(r"^MACRO\s+(\S+)|^\s*SIZE\s+(\S+)\s+BY")
BEGIN = "# Begin of the except list written by scripts/frozen_except.py"
END = "# End of the except list written by scripts/frozen_except.py"


def read_components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    cells[name] = (master, status, int(x), int(y), orient)
    if not cells:
        sys.exit(f"frozen_except: no placed component in {path}")
    return cells


def read_widths(paths):
    widths = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = MACRO_SIZE.match(line)
                if not match:
                    continue
                if match.group(1):
                    macro = match.group(1)
                elif macro is not None:
                    widths[macro] = float(match.group(2))
                    macro = None
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="start DEF of the ECO")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--config", required=True, help="sign-off configuration to write the list into")
    parser.add_argument("--reason", required=True, help="reason written beside the list")
    args = parser.parse_args()

    # Compare each placed start cell with its final place and master
    # Only a cell sized to another width is an exception, since legalization
    # cannot keep it in place. A cell moved at its own width stays a failure.
    print(f"frozen_except: reading {args.start} and {args.final}")
    start = read_components(args.start)
    final = read_components(args.final)
    widths = read_widths(args.lef)
    resized = []
    moved = []
    for name, (master, status, x, y, orient) in start.items():
        if status != "PLACED" or name not in final:
            continue
        new_master, _, new_x, new_y, new_orient = final[name]
        if (x, y, orient) == (new_x, new_y, new_orient):
            continue
        if new_master not in widths or master not in widths:
            sys.exit(f"frozen_except: no LEF width for {master} or {new_master}")
        if widths[new_master] != widths[master]:
            resized.append(name.replace("\\", ""))
        else:
            moved.append(name.replace("\\", ""))
    print(f"frozen_except: {len(resized)} start cells sized to another width and moved")
    print(f"frozen_except: {len(moved)} start cells moved at their own width, left as failures")
    for name in moved[:20]:
        print(f"  moved: {name}")

    # Write the list between its markers in the [frozen] table
    with open(args.config) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"frozen_except: {args.config} has no marked except list")
    names = ",\n".join(f'  "{name}"' for name in sorted(resized))
    block = f'{BEGIN}\nexcept = [\n{names},\n]\nreason = "{args.reason}"\n{END}'
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    with open(args.config, "w") as handle:
        handle.write(head + block + tail)
    print(f"frozen_except: wrote {len(resized)} names into {args.config}")


if __name__ == "__main__":
    main()
