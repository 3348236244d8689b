#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import sys
from pathlib import Path

RESULT_KEYS = {
    "corner": str,
    "mode": str,
    "parasitics": str,
    "setup_wns_ps": float,
    "setup_tns_ps": float,
    "setup_failing_endpoints": int,
    "hold_wns_ps": float,
    "hold_tns_ps": float,
    "hold_failing_endpoints": int,
    "unannotated_drivers": str,
    "unconstrained_endpoints": str,
    "setup_check_warnings": str,
    "sdc_unmatched_names": int,
    "sdc_hierarchical_objects": int,
    "unbound_instances": int,
}

COUNTS_THAT_MUST_BE_ZERO = [
    "setup_failing_endpoints",
    "hold_failing_endpoints",
    "unannotated_drivers",
    "unconstrained_endpoints",
    "setup_check_warnings",
    "sdc_unmatched_names",
    "sdc_hierarchical_objects",
    "unbound_instances",
]


def read_result(path):
    """Figures and problems of one session, and the reasons it fails."""
    figures, problems, misses = {}, [], []
    if not path.is_file():
        return figures, problems, ["no result: the session did not finish"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key == "problem":
            problems.append(value)
        elif key in RESULT_KEYS:
            try:
                figures[key] = RESULT_KEYS[key](value)
            except ValueError:
                misses.append(f"line {number}: {key} is not a number: {value}")
        else:
            misses.append(f"line {number} not understood: {line}")
    for key in RESULT_KEYS:
        if key not in figures:
            misses.append(f"no {key}")
    return figures, problems, misses


def input_warnings(path):
    """Warnings and errors that the timer gave on the constraints or the parasitics."""
    if not path.is_file():
        return ["no session log"]
    return [line.strip() for line in path.read_text(errors="replace").splitlines()
            if line.startswith(("[WARNING", "[ERROR")) and (".sdc line" in line or ".spef" in line)]


def judge_result(figures, problems, misses):
    """Reasons against a pass, from the figures as well as the session's own list."""
    reasons = list(misses) + list(problems)
    if misses:
        return reasons
    against = []
    if figures.get("parasitics") != "spef":
        against.append(f"parasitics {figures.get('parasitics')}")
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if isinstance(figures.get(key), float) and figures[key] < 0:
            against.append(f"{key} {figures[key]}")
    for key in COUNTS_THAT_MUST_BE_ZERO:
        if key in figures and str(figures[key]) != "0":
            against.append(f"{key} {figures[key]}")
    if against:
        reasons.append("figures against a pass: " + ", ".join(against))
    return reasons


def read_clock_table(path):
    """Levels, skews and header of one corner's clock table."""
    header, levels, skews, misses = {}, [], [], []
    if not path.is_file():
        return header, levels, skews, ["no clock table: the func session did not finish"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] in ("corner", "mode", "clocks") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "unreached" and len(words) == 2:
                header["unreached"] = int(words[1])
            elif words[0] == "level" and len(words) == 9:
                levels.append([words[1], words[2], int(words[3])] + [float(w) for w in words[4:]])
            elif words[0] == "skew" and len(words) == 4:
                skews.append([words[1], float(words[2]), float(words[3])])
            else:
                misses.append(f"line {number} not understood: {line}")
        except (ValueError, IndexError):
            misses.append(f"line {number} not understood: {line}")
    for key in ("corner", "mode", "clocks", "unreached"):
        if key not in header:
            misses.append(f"no {key}")
    if not skews:
        misses.append("no clock reaches registers at both levels")
    return header, levels, skews, misses


def table(rows, heads):
    widths = [max(len(str(row[i])) for row in [heads] + rows) for i in range(len(heads))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [heads] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    arguments = parser.parse_args()
    failed = False

    # Timing of each session
    print("flat summary: reading", len(arguments.corners) * len(arguments.modes), "sessions")
    rows, notes = [], []
    for corner in arguments.corners:
        for mode in arguments.modes:
            session = arguments.build / corner / mode
            figures, problems, misses = read_result(session / "result.txt")
            reasons = judge_result(figures, problems, misses)
            reasons += input_warnings(session / "session.log")
            failed |= bool(reasons)
            rows.append([corner, mode, figures.get("parasitics", "?"),
                         figures.get("setup_wns_ps", "?"), figures.get("setup_failing_endpoints", "?"),
                         figures.get("hold_wns_ps", "?"), figures.get("hold_failing_endpoints", "?"),
                         "fail" if reasons else "pass"])
            notes += [f"{corner} {mode}: {reason}" for reason in reasons]
    timing = table(rows, ["corner", "mode", "parasitics", "setup WNS (ps)", "setup misses",
                          "hold WNS (ps)", "hold misses", "result"])

    # Clock insertion of each level
    level_rows, skew_rows, clock_notes = [], [], []
    if "func" in arguments.modes:
        for corner in arguments.corners:
            header, levels, skews, misses = read_clock_table(arguments.build / corner / "clock_levels.txt")
            reasons = list(misses)
            if header.get("clocks") != "built":
                reasons.append("no clock tree: the insertion is that of the bare clock nets")
            if header.get("unreached"):
                reasons.append(f"{header['unreached']} register clock pins that no clock reaches")
            for clock, level, count, early, late, mean, _, _ in levels:
                level_rows.append([corner, clock, level, count, f"{early:.1f}", f"{late:.1f}", f"{mean:.1f}"])
            for clock, offset, worst in skews:
                within = worst <= arguments.skew_limit
                if not within:
                    reasons.append(f"{clock}: lane and top registers {worst:.1f} ps apart")
                skew_rows.append([corner, clock, f"{offset:.1f}", f"{worst:.1f}", "yes" if within else "no"])
            failed |= bool(reasons)
            clock_notes += [f"{corner}: {reason}" for reason in reasons]
    clocks = "\n\n".join([
        table(level_rows, ["corner", "clock", "level", "registers", "earliest (ps)", "latest (ps)", "mean (ps)"]),
        table(skew_rows, ["corner", "clock", "lanes less top, mean (ps)", "worst pair (ps)",
                          f"within {arguments.skew_limit:g} ps"]),
    ])

    # Write and show both tables
    source = "Generated by flow/flat/flat_summary.py from the results in " + str(arguments.build)
    summary = "\n".join([source, "", timing, ""] + notes) + "\n"
    (arguments.build / "summary.txt").write_text(summary)
    clock_text = "\n".join([source, "", clocks, ""] + clock_notes) + "\n"
    if "func" in arguments.modes:
        (arguments.build / "clock_levels.txt").write_text(clock_text)
    print(summary)
    if "func" in arguments.modes:
        print(clock_text)
    print("flat summary:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
