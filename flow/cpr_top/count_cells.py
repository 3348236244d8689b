#!/usr/bin/env python3
# Cell count of a netlist

import re
import sys
from collections import Counter

MACROS = ("cpr_lane", "fakeregfile_128x64", "fakeram_256x64")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    text = open(sys.argv[1]).read()
    cells = Counter()
    for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", text, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[master] += 1

    # Split the top's own cells from macros and physical cells
    macros = {m: n for m, n in cells.items() if m in MACROS}
    own = {m: n for m, n in cells.items() if m not in MACROS and not m.startswith(PHYSICAL)}
    total = sum(own.values())
    registers = sum(n for m, n in own.items() if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", m))
    buffers = sum(n for m, n in own.items() if re.match(r"(BUF|INV|TIE|HB)", m))
    print(f"own cells      {total}")
    print(f"registers      {registers}")
    print(f"buffers, ties  {buffers}")
    for vt, suffix in (("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL")):
        count = sum(n for m, n in own.items() if m.endswith("_ASAP7_75t" + suffix))
        print(f"{vt:<14} {count} ({100.0 * count / max(total, 1):.1f}%)")
    for master, count in sorted(macros.items()):
        print(f"macro {master:<9} {count}")


if __name__ == "__main__":
    main()
