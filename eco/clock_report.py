#!/usr/bin/env python3
"""Clock tree survey tables from the rows that clock_report.tcl writes."""
import argparse
import re
import collections
import csv
import statistics
import sys


def read_rows(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock report: no rows in {path}")
    table = {}
    for row in rows:
        for key in ("early", "late", "slew", "x", "y", "net_um", "out_early", "out_late"):
            row[key] = float(row[key])
        for key in ("id", "parent", "level", "fanout", "port"):
            row[key] = int(row[key])
        row["mid"] = (row["early"] + row["late"]) / 2.0
        row["out_mid"] = (row["out_early"] + row["out_late"]) / 2.0
        table[row["id"]] = row
    return table


def ancestors(table, row):
    chain = []
    while row["parent"] >= 0:
        row = table[row["parent"]]
        chain.append(row)
    return chain


def short_cell(name):
    return name.replace("_ASAP7_75t_", "_")


def figures(values):
    if not values:
        return "-"
    return f"{min(values):.1f} / {statistics.fmean(values):.1f} / {max(values):.1f}"


def rst_table(head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def group_of(table, row, pattern):
    for above in ancestors(table, row):
        if pattern and above["instance"].startswith(pattern):
            return above["instance"][len(pattern):]
    return "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--regions", default="3x2", help="columns x rows of the sinks' regions")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--group-prefix", default="", help="instance prefix of the taps that name groups")
    parser.add_argument("--flat", action="store_true", help="rows of a flat survey, lanes by instance")
    arguments = parser.parse_args()
    slow = read_rows(arguments.slow)
    fast = read_rows(arguments.fast)
    if set(slow) != set(fast):
        sys.exit("clock report: the corners' trees differ")
    print("clock report: %d rows at each corner" % len(slow), file=sys.stderr)

    # Levels of the tree
    print("Levels of the tree\n")
    rows = []
    by_level = collections.defaultdict(list)
    for row in slow.values():
        if row["kind"] in ("buffer", "inverter", "gate"):
            by_level[row["level"]].append(row)
    for level in sorted(by_level):
        cells = by_level[level]
        masters = collections.Counter(short_cell(row["cell"]) for row in cells)
        delay_slow = [row["out_mid"] - row["mid"] for row in cells]
        delay_fast = [fast[row["id"]]["out_mid"] - fast[row["id"]]["mid"] for row in cells]
        rows.append([
            level, len(cells), ", ".join(f"{count} {name}" for name, count in masters.most_common()),
            f"{statistics.fmean(row['fanout'] for row in cells):.1f}",
            f"{statistics.fmean(row['net_um'] for row in cells):.0f} / {max(row['net_um'] for row in cells):.0f}",
            f"{max(row['slew'] for row in cells):.0f}",
            f"{min(row['mid'] for row in cells):.0f} to {max(row['mid'] for row in cells):.0f}",
            f"{statistics.fmean(delay_slow):.1f}", f"{statistics.fmean(delay_fast):.1f}"])
    print(rst_table(["level", "cells", "masters", "fanout", "wire um (mean / max)", "slew in SS ps",
                     "input SS ps", "stage SS ps", "stage FF ps"], rows))

    # Sinks by kind, by depth and by region
    sinks = [row for row in slow.values() if row["kind"] in ("register", "macro", "latch", "sink")]
    def sink_rows(key):
        grouped = collections.defaultdict(list)
        for row in sinks:
            grouped[key(row)].append(row)
        result = []
        for name in sorted(grouped):
            members = grouped[name]
            result.append([name, len(members), figures([row["mid"] for row in members]),
                           figures([fast[row["id"]]["mid"] for row in members]),
                           f"{max(row['slew'] for row in members):.0f}"])
        return result
    head = ["", "pins", "SS ps (min / mean / max)", "FF ps (min / mean / max)", "slew SS ps"]
    print("\nSinks by kind\n")
    print(rst_table(["kind"] + head[1:], sink_rows(lambda row: row["kind"] + (" on a port path" if row["port"] else ""))))
    print("\nSinks by depth (cells between the clock pin and the sink)\n")
    print(rst_table(["depth"] + head[1:], sink_rows(lambda row: row["level"] - 1)))
    columns, lines = (int(part) for part in arguments.regions.split("x"))
    def region(row):
        column = min(columns - 1, int(row["x"] / arguments.width * columns))
        line = min(lines - 1, int(row["y"] / arguments.height * lines))
        return f"row {line} column {column}"
    print("\nSinks by region (row 0 at the south edge, column 0 at the west edge)\n")
    print(rst_table(["region"] + head[1:], sink_rows(region)))
    if arguments.group_prefix:
        print("\nSinks by group\n")
        print(rst_table(["group"] + head[1:], sink_rows(lambda row: group_of(slow, row, arguments.group_prefix))))
    if arguments.flat:
        # Registers and latches of each level, as the flat clock table counts them
        def level(row):
            match = re.match(r"(u_lane\d)/", row["instance"])
            if match:
                return match.group(1)
            return "top " + group_of(slow, row, arguments.group_prefix) + (" latches" if row["kind"] == "latch" else "")
        sinks[:] = [row for row in sinks if row["kind"] in ("register", "latch")]
        print("\nRegisters and latches by level\n")
        print(rst_table(["level"] + head[1:], sink_rows(level)))
        for name, table in (("SS", slow), ("FF", fast)):
            lanes = [table[row["id"]]["mid"] for row in sinks if level(row).startswith("u_lane")]
            top = [table[row["id"]]["mid"] for row in sinks if not level(row).startswith("u_lane")]
            worst = max(max(lanes) - min(top), max(top) - min(lanes))
            print(f"\n{name}: lanes {min(lanes):.1f} to {max(lanes):.1f} ps, top {min(top):.1f} to {max(top):.1f} ps, "
                  f"means {statistics.fmean(lanes):.1f} and {statistics.fmean(top):.1f} ps, worst pair {worst:.1f} ps")
        return

    # Split of the spread: between leaf drivers, and from each driver to its sinks
    print("\nWhere the spread lies\n")
    rows = []
    for name, table in (("SS", slow), ("FF", fast)):
        registers = [table[row["id"]] for row in sinks if row["kind"] == "register"]
        drivers = {row["parent"] for row in registers}
        driver_out = [table[index]["out_mid"] for index in drivers]
        local = [row["mid"] - table[row["parent"]]["out_mid"] for row in registers]
        mids = [row["mid"] for row in registers]
        rows.append([name, len(registers), f"{max(mids) - min(mids):.1f}", len(drivers),
                     f"{max(driver_out) - min(driver_out):.1f}",
                     f"{min(local):.1f} to {max(local):.1f}", f"{statistics.fmean(mids):.1f}"])
    print(rst_table(["corner", "registers", "spread ps", "leaf drivers", "spread of drivers ps",
                     "driver to sink ps", "mean ps"], rows))


if __name__ == "__main__":
    main()
