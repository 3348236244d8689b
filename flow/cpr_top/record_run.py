#!/usr/bin/env python3
# Top level run record

import argparse
import csv
import re
from pathlib import Path

MODES = ("func", "capture", "mbist", "shift", "tap")
STAGE = "3_6_place_repair_timing"


def read_summary(timing):
    """Return {mode: (wns, tns, hold)} from the timing summary."""
    pattern = re.compile(r"^(\w+)\s+setup WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps\s+hold WNS\s+(-?[\d.]+) ps")
    found = {}
    for line in (timing / "summary.txt").read_text().splitlines():
        match = pattern.match(line)
        if match:
            found[match.group(1)] = tuple(float(v) for v in match.groups()[1:])
    return found


def worst_paths(report, count):
    """Return (slack, start, end) of the worst setup paths in a report."""
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            paths.append((float(line.split()[0]), start, end))
    return sorted(paths)[:count]


def log_figure(path, pattern):
    if not path.exists():
        return ""
    found = re.findall(pattern, path.read_text())
    return found[-1] if found else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--state", required=True)
    parser.add_argument("--timing", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--runs", required=True, type=Path)
    parser.add_argument("--views", required=True)
    args = parser.parse_args()

    # Gather the figures
    summary = read_summary(args.timing)
    missing = [m for m in MODES if m not in summary]
    if missing:
        raise SystemExit(f"record_run: no timing for {', '.join(missing)}")
    judged = [summary[m] for m in ("func", "capture", "mbist")]
    wns = min(s[0] for s in judged)
    tns = min(s[1] for s in judged)
    hold = min(s[2] for s in judged)
    overflow = log_figure(args.logs / "3_3_place_gp.log", r"Final overflow: ([\d.]+)")
    area = log_figure(args.timing / "area.txt", r"Design area ([\d.]+) um\^2")
    utilization = log_figure(args.timing / "area.txt", r"Design area [\d.]+ um\^2 (\d+)% utilization")
    own = log_figure(args.cells, r"own cells\s+(\d+)")
    print(f"record_run: {args.run} WNS {wns} ps, TNS {tns} ps, hold {hold} ps, overflow {overflow}")

    # Append the row
    table = args.runs / "runs.csv"
    header = ["run", "state", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2"]
    new = not table.exists()
    with table.open("a", newline="") as out:
        writer = csv.writer(out)
        if new:
            writer.writerow(header)
        writer.writerow([args.run, args.state, STAGE, f"{wns:.1f}", f"{tns:.1f}", f"{hold:.1f}", overflow, "", area])

    # Write the page
    lines = [
        f"Run {args.run}",
        "=" * len(f"Run {args.run}"),
        "",
        f"State ``{args.state}``, {own} cells of the top's own logic after synthesis, "
        f"design area {area} um2 with the lanes and macros ({utilization}% utilization), "
        f"final overflow {overflow}. Slacks are at the slow corner in ps, with placement "
        "parasitics and ideal clocks, after repair at placement. The lanes are timed by the "
        f"views in ``{args.views}``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - mode",
        "     - setup WNS",
        "     - setup TNS",
        "     - hold WNS",
    ]
    for mode in MODES:
        setup, total, early = summary[mode]
        lines += [f"   * - {mode}", f"     - {setup:.1f}", f"     - {total:.1f}", f"     - {early:.1f}"]
    for mode in ("func", "capture", "mbist"):
        title = f"Worst {mode} paths"
        lines += ["", title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - slack", "     - start", "     - end"]
        for slack, start, end in worst_paths(args.timing / f"{mode}.setup.txt", 5):
            lines += [f"   * - {slack:.1f}", f"     - ``{start}``", f"     - ``{end}``"]
    page = args.runs / f"{args.run}.rst"
    page.write_text("\n".join(lines) + "\n")
    print(f"record_run: wrote {page} and a row of {table}")


if __name__ == "__main__":
    main()
