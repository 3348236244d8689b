#!/usr/bin/env python3
# Hand-off manifest and GDS read-back

import argparse
import datetime
import hashlib
import os
import sys

LEVELS = ("cpr_lane", "cpr_top")
MACRO_MODELS = {
    "cpr_lane": "the frame buffers (fakeram_256x64)",
    "cpr_top": "the deskew buffers (fakeregfile_128x64) and, through the lane views, the lanes' frame buffers (fakeram_256x64)",
}

NOTES = {
    "lane_lib": "Written by the lane's own flow, one corner a session, from its constraints in shift mode, "
                "where no pin is held by case analysis, so every port has its arcs and checks. "
                "They are the views that the top was placed and routed against.",
    "top_lib": "Functional mode only: scan_mode, scan_en and the MBIST selects are held at 0. "
               "The test modes (shift, capture, mbist and tap) are left out of the Liberty model, "
               "so a chip times them with the SDC of each mode on the netlist and parasitics. "
               "Each corner was written in a session of its own with only that corner's libraries, "
               "from the top's constraints without set_driving_cell. "
               "The layout tool's timing-model writer leaves out path exceptions given with -through or -to, "
               "which in this mode are the multicycle paths to the scan outputs and the bounds between clocks, "
               "so the model can be stricter than the constraints there.",
    "typical": "Rests on macros that have a typical Liberty view only, {models}. "
               "Their arcs carry typical delays at every corner, with the 10% derate of the constraints; "
               "the figures through them are estimates.",
    "lvs": "Netlist used for LVS. Sign-off's lvs check compares the GDS with the routed DEF named as files.def "
           "in the level's sign-off configuration, not with a Verilog netlist. The DEF is therefore the LVS netlist, "
           "and it is a different file from the final netlist, which leaves out fillers, decaps and taps "
           "and has no supply nets.",
    "netlist": "The final netlist as simulated: the routed database without fillers, decaps and taps.",
    "spef": "Extracted from the final database with the platform's extraction rules, as the flow's final report does. "
            "The ASAP7 rules hold a single model, so every corner is extracted with the same rules.",
    "sdc": "The level's constraints read with SIGNOFF_MODE set to the mode, on the routed database with its parasitics "
           "and the SS, TT and FF libraries loaded, clocks propagated as sign-off times them, and written out resolved. "
           "Each port budget names its reference register (-reference_pin), chosen to suit the three corners together, "
           "where sign-off chooses one corner at a time and can name another register. "
           "Library cells are named by pattern, so the file reads in a session of any one corner.",
    "top_lef": "Written by the layout tool from the final database. Pins as the tool writes them, on the west, east "
               "and south edges. Every layer up to M7 is blocked over the outline, drawn back from the edges that carry "
               "pins on that layer by the pins' depth and 0.2 um. M8 is blocked only by the top's supply straps as drawn, "
               "and VDD and VSS are pins on M9.",
    "lane_lef": "The lane's abstract that the top was placed and routed against.",
    "top_gds": "The merged top, with the four lanes' layout in it.",
    "lane_gds": "The lane alone.",
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_gds(args):
    import klayout.db as kdb

    name = os.path.basename(args.gds)
    print(f"reading {args.gds}", flush=True)
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"Error: {name}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    layers = layout.layer_infos()
    print(f"top cells: {', '.join(tops)}")
    numbers = sorted((info.layer, info.datatype) for info in layers)
    print(f"layers: {', '.join(f'{layer}/{datatype}' for layer, datatype in numbers)}")
    faults = []
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected {args.top} alone")
    if not layers:
        faults.append("no layers")
    summary = f"top cell {', '.join(tops)}, {len(layers)} layers, {layout.cells()} cells"
    if args.top in tops:
        top = layout.cell(args.top)
        box = top.dbbox()
        summary += f", {box.width():.3f} x {box.height():.3f} um"
        for child in args.child:
            child_name, expected = child.split("=")
            count = sum(inst.cell_inst.size() for inst in top.each_inst() if inst.cell.name == child_name)
            summary += f", {count} instances of {child_name}"
            if count != int(expected):
                faults.append(f"{count} instances of {child_name}, expected {expected}")
    if faults:
        print(f"Error: {name}: {'; '.join(faults)}")
        return 1
    print(f"Read back: {name}: {summary}")
    return 0


def view_list(corners, modes):
    views = []
    final = {"cpr_lane": "{lane_final}", "cpr_top": "{top_final}"}
    database = {"cpr_lane": "{lane_odb}", "cpr_top": "{top_odb}"}

    def add(file, level, kind, condition, made, tool, notes):
        views.append(dict(file=file, level=level, kind=kind, condition=condition,
                          made=made, tool=tool, notes=notes))

    add("cpr_top.gds", "cpr_top", "GDS", "", "copied from {top_final}", "KLayout", ["top_gds"])
    add("cpr_lane.gds", "cpr_lane", "GDS", "", "copied from {lane_final}", "KLayout", ["lane_gds"])
    add("cpr_lane.lef", "cpr_lane", "LEF abstract", "", "copied from {lane_abstract}", "layout tool", ["lane_lef"])
    add("cpr_top.lef", "cpr_top", "LEF abstract", "", "written from {top_odb}", "layout tool", ["top_lef"])
    for corner in corners:
        add(f"cpr_lane_{corner}.lib", "cpr_lane", "Liberty", corner, "copied from {lane_abstract}", "sta",
            ["lane_lib", "typical:cpr_lane"])
    for corner in corners:
        add(f"cpr_top_{corner}.lib", "cpr_top", "Liberty", f"{corner}, func", "written from {top_odb}", "sta",
            ["top_lib", "typical:cpr_top"])
    for level in LEVELS:
        add(f"{level}.v", level, "netlist", "", "copied from " + final[level], "sta", ["netlist"])
        add(f"{level}.def", level, "LVS netlist (DEF)", "", "copied from " + final[level],
            "layout tool", ["lvs"])
    for level in LEVELS:
        for corner in corners:
            add(f"{level}_{corner}.spef", level, "SPEF", corner, "written from " + database[level], "sta",
                ["spef", f"equal:{level}"])
    for level in LEVELS:
        for mode in modes[level]:
            add(f"{level}_{mode}.sdc", level, "SDC", mode, "written from " + database[level], "sta", ["sdc"])
    return views


def readback_summary(folder, file):
    log = os.path.join(folder, "readback", f"{file}.log")
    if not os.path.isfile(log):
        return None
    summary = None
    prefix = f"Read back: {file}: "
    with open(log, errors="replace") as stream:
        for line in stream:
            if line.startswith(prefix):
                summary = line[len(prefix):].strip()
    return summary


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def write_manifest(args):
    folder = args.dir
    corners = args.corners.split()
    modes = {level: args.modes[index].split() for index, level in enumerate(LEVELS)}
    sources = dict(item.split("=", 1) for item in args.source)
    views = view_list(corners, modes)

    # Check every view and its read-back before writing a line
    faults = []
    for view in views:
        path = os.path.join(folder, view["file"])
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{view['file']} is missing or empty")
            continue
        view["sha256"] = digest(path)
        view["size"] = os.path.getsize(path)
        view["readback"] = readback_summary(folder, view["file"])
        if view["readback"] is None:
            faults.append(f"{view['file']} has no completed read-back in readback/{view['file']}.log")
    if faults:
        for fault in faults:
            print(f"handoff manifest: {fault}")
        return 1

    # Number the notes in order of first use
    numbers = {}
    note_text = []
    for view in views:
        refs = []
        for key in view["notes"]:
            if key not in numbers:
                numbers[key] = len(numbers) + 1
                note_text.append(note(key, views))
            refs.append(f"[{numbers[key]}]")
        view["refs"] = " ".join(refs)

    commit = args.commit
    tree = ("The work tree's tracked files differed from that commit when the views were written."
            if args.tree_changed else "The work tree's tracked files matched that commit.")
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    lines = [
        f".. Generated by scripts/handoff_manifest.py for make handoff on {made}. Do not edit.",
        "",
        "Hand-off views",
        "==============",
        "",
        f"These are the hand-off views of ``cpr_lane`` and ``cpr_top`` from run ``{args.run}``, "
        f"made at commit ``{commit}``. {tree}",
        "Each view was read back once by the tool that takes it, and the log of that read is in "
        "``readback/`` under the view's name. The logs of the sessions that wrote views are in ``log/``.",
        "",
        "Views",
        "-----",
        "",
    ]
    rows = []
    for view in views:
        made_from = view["made"].format(**{key: f"``{path}``" for key, path in sources.items()})
        rows.append([f"``{view['file']}``", view["level"], view["kind"], view["condition"] or "all",
                     args.run, commit[:12], made_from, f"{view['tool']}: {view['readback']}",
                     view["sha256"][:16], view["refs"]])
    lines += rst_table(["file", "level", "view", "corner or mode", "run", "commit", "made", "read back",
                        "sha256", "notes"], rows)
    lines += ["", "Notes", "-----", ""]
    for number, text in enumerate(note_text, 1):
        lines += [f"[{number}] {text}", ""]
    lines += ["Sources", "-------", "",
              "The views were made from these files of the routed levels, which were read and not rebuilt.", ""]
    source_rows = []
    for path in args.input:
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        source_rows.append([f"``{path}``", f"{os.path.getsize(path):,}", stamp.strftime("%Y-%m-%d %H:%M UTC"),
                            digest(path)[:16]])
    lines += rst_table(["file", "bytes", "modified", "sha256"], source_rows)
    lines += ["", "What the read-back covers", "-------------------------", "",
              "Each read shows that the file parses, links to the netlist or technology that it belongs to, and "
              "holds the cell, pins, clocks or parasitics counted in its row. The LEF of ``cpr_top`` is also held "
              "to its pin edges, its supply layer and its blocked layers, and the merged GDS to its four lanes. "
              "No read compares timing or layout between two views, so the read-back is no sign-off.", ""]

    output = os.path.join(folder, "MANIFEST.rst")
    with open(output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"handoff manifest: {len(views)} views listed in {output}")
    return 0


def note(key, views):
    if key.startswith("typical:"):
        level = key.split(":", 1)[1]
        return NOTES["typical"].format(models=MACRO_MODELS[level])
    if key.startswith("equal:"):
        level = key.split(":", 1)[1]
        spefs = [view for view in views if view["kind"] == "SPEF" and view["level"] == level]
        hashes = {view["sha256"] for view in spefs}
        names = ", ".join(f"``{view['file']}``" for view in spefs)
        if len(hashes) == 1:
            return f"{names} have the same content, since the rules give one model for every corner."
        return f"{names} differ from one another."
    return NOTES[key]


def main():
    parser = argparse.ArgumentParser(description="hand-off manifest and GDS read-back")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="read back a GDS file")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True, help="expected top cell")
    gds.add_argument("--child", action="append", default=[], help="NAME=COUNT instances expected in the top cell")

    manifest = commands.add_parser("manifest", help="write MANIFEST.rst")
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--run", required=True)
    manifest.add_argument("--commit", required=True)
    manifest.add_argument("--tree-changed", action="store_true")
    manifest.add_argument("--corners", required=True)
    manifest.add_argument("--modes", nargs=2, required=True, metavar=("LANE_MODES", "TOP_MODES"))
    manifest.add_argument("--source", action="append", default=[], help="KEY=PATH of a source folder or database")
    manifest.add_argument("--input", action="append", default=[], help="a source file to list with its digest")

    args = parser.parse_args()
    if args.command == "gds":
        return read_gds(args)
    return write_manifest(args)


if __name__ == "__main__":
    sys.exit(main())
