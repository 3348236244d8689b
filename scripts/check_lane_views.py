#!/usr/bin/env python3
# Lane views against the placed lane

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Layout, Report, overlaps  # noqa: E402

CORNERS = ("SS", "TT", "FF")


def read_lef(path):
    """Size, pins with shapes and obstructions of the one macro in a LEF."""
    view = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            view["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            view["pins"][pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            view["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            view["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_obs:
                view["obstructions"].append((layer, box))
            elif pin:
                view["pins"][pin]["shapes"].append((layer, box))
    return view


def read_liberty(path):
    """Voltage, pin directions and timing arcs of the one cell in a Liberty view.

    A group with an sdf_cond holds the early times, and its arc is named with
    an _early suffix. Only delay and constraint tables count, not slews.
    """
    text = Path(path).read_text()
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
    pins = {}
    current = None
    arc = None
    table = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            current = match.group(1)
            pins[current] = {"direction": None, "arcs": {}}
            continue
        if current is None:
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and pins[current]["direction"] is None:
            pins[current]["direction"] = match.group(1)
        if re.match(r"\s*timing\s*\(", line):
            arc = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            arc = match.group(1)
            pins[current]["arcs"].setdefault(arc, [])
        if re.match(r"\s*sdf_cond\s*:", line) and arc:
            arc += "_early"
            pins[current]["arcs"].setdefault(arc, [])
        match = re.match(r"\s*(\w+)\s*\(\w*\)\s*\{", line)
        if match:
            table = match.group(1)
        match = re.match(r'\s*values\("([^"]+)"', line)
        if match and arc and table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            pins[current]["arcs"][arc] += [float(value) for value in match.group(1).split(",")]
    return voltage, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("views", type=Path)
    args = parser.parse_args()
    report = Report()

    print(f"check_lane_views: reading {args.def_file} and {args.views}")
    layout = Layout(args.def_file)
    dbu = layout.dbu
    lef = read_lef(args.views / "cpr_lane.lef")

    # Outline
    width = (layout.die[2] - layout.die[0]) / dbu
    height = (layout.die[3] - layout.die[1]) / dbu
    size = lef["size"]
    report.check("outline", size and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                 f"LEF {size[0]:.3f} x {size[1]:.3f} um, placed lane {width:.3f} x {height:.3f} um")

    # Pins and their shapes
    missing = sorted(set(layout.pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout.pins))
    report.check("pin names", not missing and not extra,
                 f"{len(lef['pins'])} LEF pins, {len(layout.pins)} placed pins"
                 + (f"; missing {', '.join(missing[:5])}" if missing else "")
                 + (f"; extra {', '.join(extra[:5])}" if extra else ""))
    moved = []
    for name, pin in layout.pins.items():
        if pin["special"] or name not in lef["pins"]:
            continue
        placed = {(layer, tuple(round(value / dbu, 3) for value in box)) for layer, *box in pin["shapes"]}
        viewed = {(layer, tuple(round(value, 3) for value in box)) for layer, box in lef["pins"][name]["shapes"]}
        if placed != viewed:
            moved.append(name)
    report.check("pin shapes", not moved, f"{len(moved)} signal pins differ from the placed lane"
                 + (f", such as {', '.join(moved[:5])}" if moved else ""))
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    report.check("supply pins", sorted(supply) == ["VDD", "VSS"]
                 and all(layer == "M6" for name in supply for layer, _ in lef["pins"][name]["shapes"]),
                 f"{', '.join(sorted(supply))} on M6")

    # Obstructions
    layers = {layer for layer, _ in lef["obstructions"]}
    below = [f"M{index}" for index in range(1, 6)]
    full = [layer for layer in below if any(
        box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
        for name, box in lef["obstructions"] if name == layer)]
    report.check("obstructions below M6", full == below, f"{', '.join(full)} blocked over the outline")
    report.check("no obstructions above M6", not layers & {"M7", "M8", "M9"}, ", ".join(sorted(layers)))
    m6 = [box for layer, box in lef["obstructions"] if layer == "M6"]
    covered = [shape for pin in signal.values() for layer, shape in pin["shapes"]
               if layer == "M6" and any(overlaps(shape, box) for box in m6)]
    report.check("signal pins clear", not covered, f"{len(covered)} signal pin shapes under an M6 obstruction")

    # Free M6 tracks across the lane, in bands
    start, count, step = layout.tracks[("M6", "Y")]
    middle = width / 2
    free = []
    for track in range(count):
        y = (start + track * step) / dbu
        if not any(box[0] <= middle <= box[2] and box[1] <= y <= box[3] for box in m6):
            free.append(track)
    bands = []
    for track in free:
        if bands and track == bands[-1][1] + 1:
            bands[-1][1] = track
        else:
            bands.append([track, track])
    widths = [last - first + 1 for first, last in bands if last - first + 1 >= 20]
    needed = round(count / 3)
    report.check("M6 bands", len(widths) >= 4 and sum(widths) >= needed,
                 f"{sum(widths)} of {count} M6 tracks free across the lane in {len(widths)} bands "
                 f"({', '.join(str(value) for value in widths)}), at least {needed}")

    # Timing views
    views = {}
    for corner in CORNERS:
        path = args.views / f"cpr_lane_{corner}.lib"
        views[corner] = read_liberty(path)
        voltage, pins = views[corner]
        liberty_names = set(pins)
        lef_names = set(signal)
        report.check(f"{corner} pins", liberty_names == lef_names,
                     f"{len(liberty_names)} pins at {voltage} V, {len(lef_names)} signal pins in the LEF"
                     + (f"; differ: {', '.join(sorted(liberty_names ^ lef_names)[:5])}" if liberty_names != lef_names else ""))
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input" and name != "core_clk"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        unchecked = [name for name in inputs if "setup_rising" not in pins[name]["arcs"]
                     or "hold_rising" not in pins[name]["arcs"]]
        undriven = [name for name in outputs if "rising_edge" not in pins[name]["arcs"]]
        report.check(f"{corner} arcs", not unchecked and not undriven,
                     f"{len(inputs) - len(unchecked)} of {len(inputs)} inputs with setup and hold, "
                     f"{len(outputs) - len(undriven)} of {len(outputs)} outputs with clock to output"
                     + (f"; without checks {', '.join(unchecked[:6])}" if unchecked else "")
                     + (f"; without arcs {', '.join(undriven[:6])}" if undriven else ""))

    # Each corner's own late clock to output, fastest at FF
    def fastest(corner, name):
        arcs = views[corner][1].get(name, {}).get("arcs", {})
        return min(arcs.get("rising_edge", [float("inf")]))

    outputs = [name for name, pin in views["SS"][1].items() if "rising_edge" in pin["arcs"]]
    disordered = [name for name in outputs
                  if not fastest("FF", name) < fastest("TT", name) < fastest("SS", name)]
    sample = outputs[0] if outputs else None
    report.check("corner order", outputs and not disordered,
                 f"{len(outputs) - len(disordered)} of {len(outputs)} outputs faster at FF than TT than SS"
                 + (f", {sample}: " + ", ".join(f"{corner} {fastest(corner, sample):.1f} ps" for corner in CORNERS)
                    if sample else ""))

    if report.failures:
        print(f"check_lane_views: {report.failures} failed")
        sys.exit(1)
    print("check_lane_views: all passed")


if __name__ == "__main__":
    main()
