#!/usr/bin/env python3
# Lane floorplan and scan check on a placed DEF

import argparse
import glob
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Layout:
    """What the check needs of a DEF: outline, rows, cells, pins, nets, shapes."""

    def __init__(self, path):
        self.dbu = 1000
        self.die = None
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = []
        self.blockages = []
        self.rows = []
        self.read(path)

    def read(self, path):
        section = None
        entry = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = tuple(numbers[:4])
                    elif words[0] == "TRACKS":
                        self.tracks[(words[-2], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4])))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if entry:
                        self.take(section, " ".join(entry))
                    section = None
                    entry = []
                    continue
                if words[0] == "-" and entry:
                    self.take(section, " ".join(entry))
                    entry = []
                entry.extend(words)
                if words[-1] == ";":
                    self.take(section, " ".join(entry))
                    entry = []

    def take(self, section, text):
        words = text.split()
        if not words or words[0] != "-":
            return
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                self.components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            else:
                self.components[words[1]] = (words[2], None, None, None)
        elif section == "PINS":
            name = words[1]
            net = re.search(r"\+ NET (\S+)", text).group(1)
            direction = re.search(r"\+ DIRECTION (\S+)", text).group(1)
            special = "+ SPECIAL" in text
            shapes = []
            for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                shapes.append((match.group(1),) + tuple(int(match.group(index)) for index in range(2, 6)))
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            origin = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
            absolute = [(layer, origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)
                        for layer, x1, y1, x2, y2 in shapes]
            self.pins[name] = {"net": net, "direction": direction, "shapes": absolute, "special": special}
        elif section == "NETS":
            name = words[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            self.nets[name] = connections
        elif section == "SPECIALNETS":
            layer = None
            for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+)(?: \S+)? \)(?: \( (\S+) (\S+)(?: \S+)? \))?", text):
                layer, width = match.group(1), int(match.group(2))
                x1, y1 = int(match.group(3)), int(match.group(4))
                x2 = x1 if match.group(5) in (None, "*") else int(match.group(5))
                y2 = y1 if match.group(6) in (None, "*") else int(match.group(6))
                self.special.append((words[1], layer, width, x1, y1, x2, y2))
        elif section == "BLOCKAGES":
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                box = tuple(int(match.group(index)) for index in range(1, 5))
                if "LAYER" in words:
                    self.blockages.append(("layer", words[words.index("LAYER") + 1], box))
                else:
                    self.blockages.append(("placement", "SOFT" if "SOFT" in words else "HARD", box))


def read_masters(platform):
    """Sizes and signal pins of the kit's cells and macros."""
    masters = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += glob.glob(os.path.join(platform, "lef", "fakeram_*.lef"))
    for path in files:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
    return masters


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(layout, masters, name):
    master, x, y, orient = layout.components[name]
    width, height = masters[master]["size"]
    width, height = round(width * layout.dbu), round(height * layout.dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(layout, settings, report):
    x1, y1, x2, y2 = layout.die
    height = (y2 - y1) / layout.dbu
    target = float(settings["LANE_HEIGHT"])
    report.check("outline height", abs(height - target) < 0.001,
                 f"{(x2 - x1) / layout.dbu:.3f} x {height:.3f} um, height target {target:.3f} um")


def check_utilization(layout, masters, settings, report, netlist):
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1]) / layout.dbu ** 2
    cell_area = 0.0
    macro_area = 0.0
    for master, *_ in layout.components.values():
        width, height = masters[master]["size"]
        if master.startswith("fakeram"):
            macro_area += width * height
        elif not master.startswith(PHYSICAL):
            cell_area += width * height
    placed = (cell_area + macro_area) / die_area
    target = float(settings["LANE_UTILIZATION"])
    ceiling = float(settings["LANE_MAX_PLACED_UTILIZATION"])
    report.check("placed utilization", placed <= ceiling,
                 f"{placed:.3f} of the outline (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                 f"at most {ceiling:.2f}")
    if netlist:
        area = 0.0
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
        with open(netlist) as text:
            for line in text:
                match = pattern.match(line)
                if match and match.group(1) in masters:
                    width, height = masters[match.group(1)]["size"]
                    area += width * height
        start = area / die_area
        width = (layout.die[2] - layout.die[0]) / layout.dbu
        at_floor = abs(width - float(settings["LANE_MIN_WIDTH"])) < 0.5
        passed = abs(start - target) <= 0.02 or (at_floor and start <= target)
        report.check("synthesis utilization", passed,
                     f"{start:.3f} of the outline at synthesis, target {target:.2f}"
                     + (" (outline at its least width)" if at_floor else ""))


def macros_of(layout, settings):
    return sorted(name for name, (master, *_) in layout.components.items() if master == settings["LANE_MACRO"])


def check_macros(layout, masters, settings, report):
    macros = macros_of(layout, settings)
    report.check("macro count", len(macros) == 6, f"{len(macros)} {settings['LANE_MACRO']}")
    if not macros:
        return
    die = layout.die
    middle = (die[0] + die[2]) / 2
    boxes = {name: cell_box(layout, masters, name) for name in macros}
    facing = [name for name in macros if layout.components[name][3] in ("N", "FS")]
    report.check("macro orientation", len(facing) == len(macros),
                 f"{len(facing)} of {len(macros)} R0 or MX, pins west")
    east = [name for name in macros if boxes[name][0] >= middle]
    report.check("macros in the east half", len(east) == len(macros), f"{len(east)} of {len(macros)}")
    reach = 3 * layout.dbu
    south = [name for name in macros if boxes[name][1] - die[1] <= reach]
    north = [name for name in macros if die[3] - boxes[name][3] <= reach]
    rows_south = {boxes[name][1] for name in south}
    rows_north = {boxes[name][3] for name in north}
    report.check("macro banks", len(south) == 3 and len(north) == 3 and len(rows_south) == 1 and len(rows_north) == 1,
                 f"{len(south)} side by side on the south edge, {len(north)} on the north edge")


def check_keepouts(layout, masters, settings, report):
    macros = macros_of(layout, settings)
    halo_x, halo_y = (round(float(value) * layout.dbu) for value in settings["MACRO_PLACE_HALO"].split())
    channel = round(float(settings["LANE_MACRO_CHANNEL"]) * layout.dbu)
    boxes = {name: cell_box(layout, masters, name) for name in macros}
    halos = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = 0
    for name, (master, x, *_rest) in layout.components.items():
        if master.startswith("fakeram") or x is None:
            continue
        box = cell_box(layout, masters, name)
        if any(overlaps(box, halo) for halo in halos):
            intruders += 1
    report.check("macro halos", intruders == 0, f"{intruders} cells inside the {halo_x / layout.dbu:.1f} um halos")
    soft = [box for kind, mode, box in layout.blockages if kind == "placement" and mode == "SOFT"]
    open_channels = 0
    for name, box in boxes.items():
        lane = (box[0] - channel, box[1], box[0], box[3])
        blocked_by_macro = any(overlaps(lane, other) for other_name, other in boxes.items() if other_name != name)
        covered = any(blockage[0] <= lane[0] and blockage[2] >= lane[2] and blockage[1] <= lane[1]
                      and blockage[3] >= lane[3] for blockage in soft)
        if not blocked_by_macro and covered and lane[0] >= layout.die[0]:
            open_channels += 1
    report.check("pin channels", open_channels == len(boxes),
                 f"{open_channels} of {len(boxes)} macros face a {channel / layout.dbu:.1f} um channel "
                 "under a soft blockage")


def bands_of(layout):
    die = layout.die
    return sorted(box for kind, layer, box in layout.blockages
                  if kind == "layer" and layer == "M6" and box[0] <= die[0] and box[2] >= die[2])


def check_bands(layout, settings, report):
    start, count, step = layout.tracks[("M6", "Y")]
    tracks = [start + step * index for index in range(count)]
    bands = bands_of(layout)
    per_band = [sum(1 for y in tracks if box[1] <= y <= box[3]) for box in bands]
    needed = math.ceil(len(tracks) / 3) - 1
    height = layout.die[3] - layout.die[1]
    quarters = {int(4 * ((box[1] + box[3]) / 2 - layout.die[1]) / height) for box in bands}
    report.check("M6 bands", len(bands) >= int(settings["LANE_BANDS"]) and len(quarters) >= 4,
                 f"{len(bands)} bands across the lane, centred in {len(quarters)} of 4 quarters of the height")
    report.check("M6 band tracks", sum(per_band) >= needed,
                 f"{sum(per_band)} of {len(tracks)} tracks kept free (at least {needed}), "
                 f"wires per band {', '.join(str(number) for number in per_band)}")
    straps = [shape for shape in layout.special if shape[1] == "M6"]
    inside = 0
    for net, layer, width, x1, y1, x2, y2 in straps:
        box = (min(x1, x2), min(y1, y2) - width // 2, max(x1, x2), max(y1, y2) + width // 2)
        if any(box[1] < band[3] and band[1] < box[3] for band in bands):
            inside += 1
    pins_inside = 0
    for pin in layout.pins.values():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer == "M6" and any(y1 < band[3] and band[1] < y2 for band in bands):
                pins_inside += 1
    report.check("bands clear", inside == 0 and pins_inside == 0,
                 f"{inside} M6 straps and {pins_inside} pin shapes inside the bands, of {len(straps)} straps")


def check_pins(layout, settings, report):
    die = layout.die
    wrong_side = []
    wrong_layer = []
    for name, pin in layout.pins.items():
        if pin["special"]:
            layers = {shape[0] for shape in pin["shapes"]}
            if layers != {"M6"}:
                wrong_layer.append(name)
            continue
        if not pin["shapes"]:
            wrong_side.append(name)
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        if layer != "M6":
            wrong_layer.append(name)
        if name == "core_clk":
            # The clock pin stands on the second M6 track, so that the
            # router's via to it lies inside the outline: accept a shape
            # that starts within 0.2 um of the south edge.
            middle = (die[0] + die[2]) / 2
            near = 0.2 * layout.dbu
            on_side = y1 <= die[1] + near and abs((x1 + x2) / 2 - middle) <= 0.02 * (die[2] - die[0])
        elif pin["direction"] == "INPUT":
            on_side = x1 <= die[0]
        else:
            on_side = x2 >= die[2]
        if not on_side:
            wrong_side.append(name)
    report.check("pin sides", not wrong_side,
                 f"{len(layout.pins) - len(wrong_side)} of {len(layout.pins)} pins on their edge"
                 + (f", wrong: {' '.join(wrong_side[:6])}" if wrong_side else ""))
    report.check("pin layers", not wrong_layer,
                 "signal and supply pins on M6" + (f", wrong: {' '.join(wrong_layer[:6])}" if wrong_layer else ""))


def check_layers(layout, settings, report):
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    above = [shape for shape in layout.special if shape[1] in order[6:]]
    report.check("routing layers", top == "M6" and bottom in order[:2] and not above,
                 f"signal routing {bottom} to {top}, {len(above)} supply shapes above M6")


def check_taps(layout, masters, settings, report):
    limit = float(settings["LANE_TAP_LIMIT"]) * layout.dbu
    bucket = limit / 3
    taps = defaultdict(list)
    for name, (master, x, y, orient) in layout.components.items():
        if master.startswith("TAPCELL") and x is not None:
            box = cell_box(layout, masters, name)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            taps[(int(centre[0] // bucket), int(centre[1] // bucket))].append(centre)
    worst = 0.0
    far = 0
    for name, (master, x, y, orient) in layout.components.items():
        if x is None or master.startswith(("fakeram",) + PHYSICAL):
            continue
        box = cell_box(layout, masters, name)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        column, row = int(centre_x // bucket), int(centre_y // bucket)
        nearest = math.inf
        for near_column in range(column - 3, column + 4):
            for near_row in range(row - 3, row + 4):
                for tap_x, tap_y in taps.get((near_column, near_row), ()):
                    nearest = min(nearest, math.hypot(tap_x - centre_x, tap_y - centre_y))
        worst = max(worst, nearest)
        if nearest > limit:
            far += 1
    report.check("taps", far == 0, f"{far} cells with no tap within {limit / layout.dbu:.0f} um, "
                 f"farthest {worst / layout.dbu:.1f} um")


def check_units(layout, masters, settings, report):
    die = layout.die
    width = die[2] - die[0]
    macros = macros_of(layout, settings)
    boxes = [cell_box(layout, masters, name) for name in macros]
    bank_left = min(box[0] for box in boxes) if boxes else die[2]
    south_top = max((box[3] for box in boxes if box[1] - die[1] < die[3] - box[3]), default=die[1])
    north_bottom = min((box[1] for box in boxes if box[1] - die[1] >= die[3] - box[3]), default=die[3])
    strip = float(settings["LANE_PORT_STRIP"]) * layout.dbu + (layout.die[2] - max(box[2] for box in boxes))
    plan = {
        "west": (settings["LANE_WEST_UNITS"], [(die[0], die[1], die[0] + width / 2, die[3])]),
        "centre": (settings["LANE_CENTRE_UNITS"], [(die[0] + 0.3 * width, die[1], bank_left, die[3])]),
        "east": (settings["LANE_EAST_UNITS"], [(bank_left, south_top, die[2], north_bottom),
                                               (die[2] - strip, die[1], die[2], die[3])]),
    }
    for side, (pattern, areas) in plan.items():
        box = areas[0]
        regex = re.compile(fnmatch.translate(pattern.replace("\\", "")))
        places = []
        for name, (master, x, y, orient) in layout.components.items():
            if x is None or not master.startswith(("SDFH", "DFF")):
                continue
            if regex.match(name.replace("\\", "")):
                cell = cell_box(layout, masters, name)
                places.append(((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2))
        inside = sum(1 for x, y in places
                     if any(area[0] <= x <= area[2] and area[1] <= y <= area[3] for area in areas))
        share = inside / len(places) if places else 0.0
        report.check(f"{side} units", share >= 0.9,
                     f"{inside} of {len(places)} registers of {pattern} in the {side} area "
                     f"({box[0] / layout.dbu:.0f} to {box[2] / layout.dbu:.0f} um across), at least 90%")


def check_port_registers(layout, masters, settings, report):
    reach = float(settings["LANE_PORT_REACH"]) * layout.dbu
    drivers = {}
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            direction = masters.get(layout.components[inst][0], {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = inst
            elif direction == "INPUT":
                loads[net].append(inst)
    outputs_of = defaultdict(list)
    inputs_of = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            direction = masters.get(layout.components[inst][0], {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                outputs_of[inst].append(net)
            elif direction == "INPUT":
                inputs_of[inst].append(net)

    def is_register(inst):
        return layout.components[inst][0].startswith(("SDFH", "DFF"))

    def centre(inst):
        box = cell_box(layout, masters, inst)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    far = []
    checked = 0
    for name, pin in layout.pins.items():
        # The clock and the scan enable feed clock and enable pins, not data
        if pin["special"] or name in ("core_clk", "scan_en") or not pin["shapes"]:
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        place = ((x1 + x2) / 2, (y1 + y2) / 2)
        frontier = [pin["net"]]
        seen = set()
        registers = set()
        for _ in range(8):
            following = []
            for net in frontier:
                cells = loads.get(net, []) if pin["direction"] == "INPUT" else [drivers.get(net)]
                for inst in cells:
                    if inst is None or inst in seen or layout.components[inst][0].startswith("fakeram"):
                        continue
                    seen.add(inst)
                    if is_register(inst):
                        registers.add(inst)
                    else:
                        following += outputs_of[inst] if pin["direction"] == "INPUT" else inputs_of[inst]
            frontier = following
        if not registers:
            continue
        checked += 1
        nearest = min(abs(centre(inst)[0] - place[0]) + abs(centre(inst)[1] - place[1]) for inst in registers)
        if nearest > reach:
            far.append((nearest, name))
    buses = {}
    for distance, name in far:
        bus = re.sub(r"\[\d+\]$", "", name)
        count, worst = buses.get(bus, (0, 0.0))
        buses[bus] = (count + 1, max(worst, distance))
    ranked = sorted(buses.items(), key=lambda item: -item[1][1])
    report.check("port registers", not far,
                 f"{checked - len(far)} of {checked} ports registered within {reach / layout.dbu:.0f} um of their pin"
                 + ("; beyond it: " + ", ".join(f"{bus} ({count}, up to {worst / layout.dbu:.0f} um)"
                                                for bus, (count, worst) in ranked) if far else ""))


def through_pins(masters, master):
    """The input and output of a buffer or inverter, else None."""
    pins = masters.get(master, {}).get("pins", {})
    signal = {name: direction for name, direction in pins.items() if name not in ("VDD", "VSS")}
    inputs = [name for name, direction in signal.items() if direction == "INPUT"]
    outputs = [name for name, direction in signal.items() if direction == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def check_scan(layout, masters, settings, report):
    chains = int(settings["LANE_SCAN_CHAINS"])
    loads = defaultdict(list)
    output_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            if inst != "PIN":
                master = layout.components.get(inst, ("",))[0]
                if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    output_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout.pins.items()}
    scan_flops = {name for name, (master, *_) in layout.components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, *_) in layout.components.items() if master.startswith("DFFH")]

    def follow(net, seen):
        """Flops whose SI this net reaches, and scan ports, through buffers."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("port", pin))
                continue
            master = layout.components[inst][0]
            if inst in scan_flops and pin == "SI":
                found.append(("flop", inst))
            else:
                through = through_pins(masters, master)
                if through and pin == through[0] and (inst, through[1]) in output_net and inst not in seen:
                    seen.add(inst)
                    found += follow(output_net[(inst, through[1])], seen)
        return found

    lengths = []
    broken = []
    visited = set()
    for chain in range(chains):
        start = port_net.get(f"scan_in[{chain}]")
        net = start
        length = 0
        end = None
        while net is not None:
            reached = follow(net, set())
            flops = [name for kind, name in reached if kind == "flop"]
            ports = [name for kind, name in reached if kind == "port"]
            if len(flops) > 1:
                broken.append(f"chain {chain} forks")
                break
            if flops:
                flop = flops[0]
                if flop in visited:
                    broken.append(f"chain {chain} loops")
                    break
                visited.add(flop)
                length += 1
                net = output_net.get((flop, "QN"))
                continue
            scan_ports = [name for name in ports if name.startswith("scan_out")]
            end = scan_ports[0] if scan_ports else (ports[0] if ports else None)
            break
        if end != f"scan_out[{chain}]":
            broken.append(f"chain {chain} ends at {end}")
        lengths.append(length)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.check("scan chains", not broken and balanced and len(visited) == len(scan_flops),
                 f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(visited)} of "
                 f"{len(scan_flops)} scan flops stitched" + (f"; {'; '.join(broken[:4])}" if broken else ""))
    report.check("scan flops", not plain_flops, f"{len(plain_flops)} flops without scan left")

    # Trace the scan enable through its buffer tree
    limit = int(settings["LANE_SCAN_ENABLE_FANOUT"])
    reached = 0
    widest = 0
    buffers = 0
    pending = [port_net.get("scan_en")]
    while pending:
        net = pending.pop()
        widest = max(widest, len(loads.get(net, [])) - 1)
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                continue
            master = layout.components[inst][0]
            if pin == "SE":
                reached += 1
            else:
                through = through_pins(masters, master)
                if through and pin == through[0] and (inst, through[1]) in output_net:
                    buffers += 1
                    pending.append(output_net[(inst, through[1])])
    enables = sum(1 for name, (master, *_) in layout.components.items() if master.startswith(("SDFH", "ICG")))
    report.check("scan enable tree", reached == enables and widest <= limit,
                 f"{reached} of {enables} SE pins reached through {buffers} buffers, widest net {widest} loads "
                 f"(at most {limit})")


def main():
    parser = argparse.ArgumentParser(description="Check a placed lane against its floorplan and scan targets")
    parser.add_argument("def_file")
    parser.add_argument("--config", action="append", default=[], help="make files with the flow's settings")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization at the outline")
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters = read_masters(args.platform)
    print(f"check_floorplan: reading {args.def_file}")
    layout = Layout(args.def_file)
    if layout.die is None or not layout.components:
        print(f"FAIL {args.def_file}: no outline or no components")
        sys.exit(1)
    unknown = sorted({master for master, *_ in layout.components.values() if master not in masters})
    report = Report()
    report.check("masters", not unknown, f"{len(layout.components)} instances"
                 + (f", unknown: {' '.join(unknown[:5])}" if unknown else ""))
    if unknown:
        sys.exit(1)

    checks = [
        lambda: check_outline(layout, settings, report),
        lambda: check_utilization(layout, masters, settings, report, args.netlist),
        lambda: check_macros(layout, masters, settings, report),
        lambda: check_keepouts(layout, masters, settings, report),
        lambda: check_pins(layout, settings, report),
        lambda: check_layers(layout, settings, report),
        lambda: check_bands(layout, settings, report),
        lambda: check_taps(layout, masters, settings, report),
        lambda: check_units(layout, masters, settings, report),
        lambda: check_port_registers(layout, masters, settings, report),
        lambda: check_scan(layout, masters, settings, report),
    ]
    for check in checks:
        try:
            check()
        except (KeyError, ValueError, IndexError) as error:
            report.check(check.__code__.co_names[0] if check.__code__.co_names else "check", False,
                         f"could not run: {error!r}")
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
