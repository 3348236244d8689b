#!/usr/bin/env python3
# Top floorplan and scan check

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

SIDES = {"lane_": "west", "fec_": "east", "ring_": "south", "jtag_": "south", "scan_": "south", "core_": "south"}
ORIENT_NAMES = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
FILLERS = ("FILLER", "DECAP")


class Unreadable(Exception):
    pass


def read_settings(paths, defines):
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)

    # Take what make computes from the command line
    settings.update(defines)
    return settings


def setting(settings, name):
    """A setting with its make references expanded."""
    if name not in settings:
        raise Unreadable(f"setting {name} is missing")
    value = settings[name]
    for _ in range(8):
        reference = re.search(r"\$[({]([A-Za-z0-9_]+)[)}]", value)
        if not reference:
            return value
        if reference.group(1) not in settings:
            raise Unreadable(f"setting {name} refers to {reference.group(1)}, which is not given")
        value = value[:reference.start()] + settings[reference.group(1)] + value[reference.end():]
    raise Unreadable(f"setting {name} does not resolve")


def number(settings, name):
    try:
        return float(setting(settings, name))
    except ValueError:
        raise Unreadable(f"setting {name} is not a number: {settings[name]!r}")


class Library:
    """Layers, sites, vias and macros of the LEF files."""

    def __init__(self, paths):
        self.layers = []
        self.widths = {}
        self.sites = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        block = None
        name = None
        pin = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.split("#")[0].split()
                if not words:
                    continue
                key = words[0]
                if block is None:
                    if key in ("LAYER", "SITE", "VIA", "MACRO", "VIARULE") and len(words) >= 2 and words[-1] != ";":
                        block, name = key, words[1]
                        if key == "MACRO":
                            self.macros[name] = {"size": None, "class": None, "pins": {}, "obstructions": []}
                        elif key == "VIA":
                            self.vias[name] = set()
                    continue
                if key == "END" and len(words) == 2 and words[1] == name:
                    block = name = pin = layer = None
                    continue
                if block == "LAYER":
                    if key == "TYPE" and words[1] == "ROUTING":
                        self.layers.append(name)
                    elif key == "WIDTH" and len(words) == 3 and name not in self.widths:
                        self.widths[name] = float(words[1])
                elif block == "SITE" and key == "SIZE":
                    self.sites[name] = (float(words[1]), float(words[3]))
                elif block == "VIA" and key == "LAYER":
                    self.vias[name].add(words[1])
                elif block == "MACRO":
                    macro = self.macros[name]
                    if key == "SIZE" and pin is None:
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "CLASS" and pin is None and macro["class"] is None:
                        macro["class"] = words[1]
                    elif key == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = {"direction": None, "rects": []}
                    elif key == "OBS":
                        pin = "OBS"
                    elif key == "END" and (words[1:] == [pin] or (pin == "OBS" and len(words) == 1)):
                        pin = None
                    elif pin and pin != "OBS" and key == "DIRECTION":
                        macro["pins"][pin]["direction"] = words[1]
                    elif pin and key == "LAYER":
                        layer = words[1]
                    elif pin and key == "RECT":
                        box = tuple(float(word) for word in words[1:5])
                        if pin == "OBS":
                            macro["obstructions"].append((layer, box))
                        else:
                            macro["pins"][pin]["rects"].append((layer, box))


class Layout:
    """What the check needs of a DEF."""

    def __init__(self, path, library):
        self.library = library
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.special_shapes = []
        self.wire_layers = defaultdict(int)
        self.m6_wires = []
        self.unparsed = []
        self.declared = {}
        self.counted = defaultdict(int)
        self.ended = False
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
                        values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = tuple(values[:4])
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] == "TRACKS":
                        match = re.search(r"TRACKS (?:MASK \d+ (?:SAMEMASK )?)?([XY]) (-?\d+) DO (\d+) STEP (\d+) "
                                          r"LAYER ((?:\S+ )+);", line)
                        if not match:
                            self.unparsed.append(line.strip())
                            continue
                        for layer in match.group(5).split():
                            self.tracks[(layer, match.group(1))] = tuple(int(match.group(index)) for index in (2, 3, 4))
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        self.declared[section] = int(words[1])
                    elif words[:2] == ["END", "DESIGN"]:
                        self.ended = True
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if entry:
                        self.take(section, entry)
                    section = None
                    entry = []
                    continue
                if words[0] == "-" and entry:
                    self.take(section, entry)
                    entry = []
                entry.extend(words)
                if words[-1] == ";":
                    self.take(section, entry)
                    entry = []

        # Refuse a file cut short
        if section is not None or not self.ended:
            self.unparsed.append(f"the file ends inside {section or 'the design'}")
        for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if self.counted[name] != self.declared.get(name):
                self.unparsed.append(f"{self.counted[name]} {name} read of {self.declared.get(name, 'none')} declared")

    def take(self, section, words):
        self.counted[section] += 1
        if words[0] != "-" or len(words) < 2:
            self.unparsed.append(f"{section}: {' '.join(words[:6])}")
            return
        text = " ".join(words)
        name = words[1]
        if section == "VIAS":
            layers = set(re.findall(r"\+ RECT (\S+)", text))
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if match:
                layers.update(match.groups())
            if not layers:
                self.unparsed.append(f"via {name}")
            self.vias[name] = layers
        elif section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if place:
                self.components[name] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
            elif "+ UNPLACED" in text or len(words) == 4:
                self.components[name] = (words[2], None, None, None)
            else:
                self.unparsed.append(f"component {name}")
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            shapes = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ |SPACING \d+ |DESIGNRULEWIDTH \d+ )*"
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not net or not direction:
                self.unparsed.append(f"pin {name}")
                return
            boxes = []
            if place:
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, *corners in shapes:
                    x1, y1, x2, y2 = (int(value) for value in corners)
                    if orient == "N":
                        box = (x + x1, y + y1, x + x2, y + y2)
                    elif orient == "S":
                        box = (x - x2, y - y2, x - x1, y - y1)
                    elif orient == "FN":
                        box = (x - x2, y + y1, x - x1, y + y2)
                    elif orient == "FS":
                        box = (x + x1, y - y2, x + x2, y - y1)
                    else:
                        self.unparsed.append(f"pin {name} in orientation {orient}")
                        return
                    boxes.append((layer, box))
            self.pins[name] = {"net": net.group(1), "direction": direction.group(1), "boxes": boxes,
                               "special": "+ SPECIAL" in text}
        elif section in ("NETS", "SPECIALNETS"):
            head = text.split(" + ")[0]
            self.nets.setdefault(name, []).extend(re.findall(r"\( (\S+) (\S+) \)", head))
            use = re.search(r"\+ USE (\S+)", text)
            self.net_use[name] = use.group(1) if use else "SIGNAL"
            self.routes(section, name, words)

    def routes(self, section, net, words):
        """Wires and vias of one net, from its ROUTED, FIXED, COVER and NEW statements."""
        index = 0
        starts = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
        while index < len(words):
            word = words[index]
            if word == "POLYGON" and words[index - 1] == "+":
                self.unparsed.append(f"polygon on net {net}")
            if word == "RECT" and section == "SPECIALNETS" and words[index - 1] == "+":
                layer = words[index + 1]
                values = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                self.special_shapes.append((net, layer, (values[0], values[1], values[2], values[3])))
                index += 10
                continue
            if word not in starts or (word != "NEW" and words[index - 1] != "+"):
                index += 1
                continue
            layer = words[index + 1]
            index += 2
            width = None
            if section == "SPECIALNETS":
                width = int(words[index])
                index += 1
            elif layer in self.library.widths:
                width = round(self.library.widths[layer] * self.dbu)
            last = None
            while index < len(words) and words[index] not in ("NEW", ";") and not (
                    words[index] == "+" and words[index + 1] not in ("SHAPE", "MASK", "STYLE")):
                word = words[index]
                if word == "+":
                    index += 3
                    continue
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None:
                        self.wire(section, net, layer, width, last, (x, y))
                    last = (x, y)
                    index = close + 1
                elif word in ("RECT", "VIRTUAL"):
                    close = words.index(")", index)
                    if word == "VIRTUAL":
                        values = words[index + 2:close]
                        last = (int(values[0]), int(values[1]))
                    index = close + 1
                elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
                    index += 1 if word == "TAPER" else 2
                elif re.fullmatch(r"-?\d+", word) or word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                else:
                    layers = self.vias.get(word) or self.library.vias.get(word)
                    if layers is None:
                        self.unparsed.append(f"via {word} on net {net}")
                    else:
                        for via_layer in layers:
                            if via_layer in self.library.layers:
                                self.via(section, net, via_layer, last)
                    index += 1

    def wire(self, section, net, layer, width, start, end):
        half = (width or 0) // 2
        box = (min(start[0], end[0]) - (half if start[0] == end[0] else 0),
               min(start[1], end[1]) - (half if start[1] == end[1] else 0),
               max(start[0], end[0]) + (half if start[0] == end[0] else 0),
               max(start[1], end[1]) + (half if start[1] == end[1] else 0))
        if section == "SPECIALNETS":
            self.special_shapes.append((net, layer, box))
        else:
            self.wire_layers[layer] += 1
            if layer == "M6":
                self.m6_wires.append((net, box, start[1] == end[1]))

    def via(self, section, net, layer, place):
        if section == "SPECIALNETS":
            self.special_shapes.append((net, layer, (place[0], place[1], place[0], place[1])))
        else:
            self.wire_layers[layer] += 1

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.library.macros[master]["size"]
        width, height = round(width * self.dbu), round(height * self.dbu)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def point(self, name, x, y):
        """A point of a master, in microns, placed as the instance is."""
        master, origin_x, origin_y, orient = self.components[name]
        width, height = self.library.macros[master]["size"]
        if orient == "N":
            local = (x, y)
        elif orient == "FS":
            local = (x, height - y)
        elif orient == "FN":
            local = (width - x, y)
        elif orient == "S":
            local = (width - x, height - y)
        else:
            raise Unreadable(f"{name} is placed {orient}")
        return (origin_x + round(local[0] * self.dbu), origin_y + round(local[1] * self.dbu))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def um(value, layout):
    return f"{value / layout.dbu:.3f}"


def core_of(layout):
    """Bounding box of the placement rows."""
    boxes = []
    for words in layout.rows:
        site = layout.library.sites.get(words[2])
        if site is None:
            raise Unreadable(f"row {words[1]} uses an unknown site {words[2]}")
        x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
        step_x = int(words[11]) if words[10:11] == ["STEP"] else 0
        step_y = int(words[12]) if words[10:11] == ["STEP"] else 0
        width = round(site[0] * layout.dbu)
        height = round(site[1] * layout.dbu)
        boxes.append((x, y, x + max(step_x * (count_x - 1), 0) + width, y + max(step_y * (count_y - 1), 0) + height,
                      count_x * count_y * width * height))
    if not boxes:
        raise Unreadable("the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)), sum(box[4] for box in boxes)


def lanes_of(layout, settings):
    master = setting(settings, "TOP_CHECK_LANE_MASTER")
    lanes = {}
    for name, (cell, x, *_rest) in layout.components.items():
        match = re.fullmatch(r"u_lane(\d)", name)
        if cell == master and match:
            if x is None:
                raise Unreadable(f"{name} is not placed")
            lanes[int(match.group(1))] = name
    if sorted(lanes) != [0, 1, 2, 3]:
        raise Unreadable(f"expected u_lane0 to u_lane3 of {master}, found {' '.join(sorted(lanes.values())) or 'none'}")
    return lanes


def deskew_of(layout, settings):
    master = setting(settings, "TOP_CHECK_DESKEW_MASTER")
    macros = defaultdict(list)
    strays = []
    for name, (cell, x, *_rest) in layout.components.items():
        if cell != master:
            continue
        match = re.match(r"u_deskew(\d)\b", name.replace("\\", ""))
        if match and x is not None:
            macros[int(match.group(1))].append(name)
        else:
            strays.append(name)
    return macros, strays


def spine_of(layout, lanes):
    boxes = {lane: layout.box(name) for lane, name in lanes.items()}
    return max(boxes[0][2], boxes[2][2]), min(boxes[1][0], boxes[3][0])


def check_lane_array(layout, settings, report):
    lanes = lanes_of(layout, settings)
    boxes = {lane: layout.box(name) for lane, name in lanes.items()}
    orient = {lane: layout.components[name][3] for lane, name in lanes.items()}
    problems = []
    for lane, wanted in ((0, "N"), (1, "N"), (2, "FS"), (3, "FS")):
        if orient[lane] != wanted:
            problems.append(f"u_lane{lane} is {ORIENT_NAMES.get(orient[lane], orient[lane])}, "
                            f"not {ORIENT_NAMES[wanted]}")
    if boxes[0][1] != boxes[1][1] or boxes[2][1] != boxes[3][1]:
        problems.append("a row is not level")
    if min(boxes[0][1], boxes[1][1]) < max(boxes[2][3], boxes[3][3]):
        problems.append("lanes 0 and 1 are not north of lanes 2 and 3")
    if boxes[0][0] != boxes[2][0] or boxes[1][0] != boxes[3][0]:
        problems.append("a column is not aligned")
    if max(boxes[0][2], boxes[2][2]) >= min(boxes[1][0], boxes[3][0]):
        problems.append("lanes 0 and 2 are not west of lanes 1 and 3")
    west, east = spine_of(layout, lanes)
    places = ", ".join(f"u_lane{lane} ({um(boxes[lane][0], layout)}, {um(boxes[lane][1], layout)}) "
                       f"{ORIENT_NAMES.get(orient[lane], orient[lane])}" for lane in range(4))
    report.check("lane array", not problems,
                 f"{places}; spine {um(east - west, layout)} um wide"
                 + (f"; {'; '.join(problems)}" if problems else ""))

    die = layout.die
    outside = [f"u_lane{lane}" for lane, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    strips = {
        "west": min(boxes[0][0], boxes[2][0]) - die[0],
        "east": die[2] - max(boxes[1][2], boxes[3][2]),
        "south": min(boxes[2][1], boxes[3][1]) - die[1],
        "north": die[3] - max(boxes[0][3], boxes[1][3]),
    }
    report.check("lanes inside the die", not outside,
                 f"{4 - len(outside)} of 4 within the die of {um(die[2] - die[0], layout)} x "
                 f"{um(die[3] - die[1], layout)} um, edge strips "
                 + ", ".join(f"{side} {um(width, layout)}" for side, width in strips.items()) + " um"
                 + (f", outside: {' '.join(outside)}" if outside else ""))


def check_channels(layout, settings, report):
    lanes = lanes_of(layout, settings)
    limit = round(number(settings, "TOP_CHECK_CHANNEL_MAX") * layout.dbu)
    boxes = {lane: layout.box(name) for lane, name in lanes.items()}
    rows = {"west": boxes[0][1] - boxes[2][3], "east": boxes[1][1] - boxes[3][3]}
    report.check("row channel", all(0 < gap <= limit for gap in rows.values()),
                 ", ".join(f"{um(gap, layout)} um {side}" for side, gap in rows.items())
                 + f", at most {um(limit, layout)} um")

    # Gather the plain channels between blocks
    # The spine holds logic, and the port strips at the die edge are sized by
    # the settings, so neither counts as a channel.
    gaps = {}
    west, east = spine_of(layout, lanes)
    macros, _ = deskew_of(layout, settings)
    for lane, names in sorted(macros.items()):
        stack = sorted((layout.box(name) for name in names), key=lambda box: box[1])
        if lane % 2 == 0:
            gaps[f"lane {lane} column to its lane"] = min(box[0] for box in stack) - west
        else:
            gaps[f"lane {lane} column to its lane"] = east - max(box[2] for box in stack)
        if len(stack) > 1:
            gaps[f"lane {lane} stack"] = max(upper[1] - lower[3] for lower, upper in zip(stack, stack[1:]))
    if not gaps:
        raise Unreadable("no deskew macros to measure channels against")
    wide = [f"{name} {um(gap, layout)} um" for name, gap in gaps.items() if gap > limit or gap < 0]
    widest = max(gaps, key=gaps.get)
    report.check("plain channels", not wide,
                 f"{len(gaps)} channels, widest {widest} at {um(gaps[widest], layout)} um, at most "
                 f"{um(limit, layout)} um" + (f"; out of bounds: {', '.join(wide)}" if wide else ""))


def check_deskew(layout, settings, report):
    lanes = lanes_of(layout, settings)
    macros, strays = deskew_of(layout, settings)
    master = setting(settings, "TOP_CHECK_DESKEW_MASTER")
    count = sum(len(names) for names in macros.values())
    problems = []
    if strays:
        problems.append(f"{len(strays)} placed nowhere or named for no lane")
    for lane in range(4):
        if len(macros.get(lane, [])) != 3:
            problems.append(f"lane {lane} has {len(macros.get(lane, []))} macros")
    west, east = spine_of(layout, lanes)
    lane_boxes = {lane: layout.box(name) for lane, name in lanes.items()}
    columns = {0: set(), 1: set()}
    for lane, names in macros.items():
        if lane not in lane_boxes:
            problems.append(f"u_deskew{lane} names no lane")
            continue
        side = lane % 2
        wanted = "N" if side == 0 else "FN"
        row = lane_boxes[lane]
        for name in names:
            box = layout.box(name)
            orient = layout.components[name][3]
            short = name.replace("\\", "")
            if orient != wanted:
                problems.append(f"{short} is {ORIENT_NAMES.get(orient, orient)}")
            if box[0] < west or box[2] > east:
                problems.append(f"{short} is outside the spine")
            elif (box[0] - west < east - box[2]) != (side == 0):
                problems.append(f"{short} is on the wrong side of the spine")
            if box[1] < row[1] or box[3] > row[3]:
                problems.append(f"{short} is not level with u_lane{lane}")
            columns[side].add(box[0])
    for side, xs in columns.items():
        if len(xs) > 1:
            problems.append(f"the {'west' if side == 0 else 'east'} column is not aligned")
    figures = ", ".join(f"{'west' if side == 0 else 'east'} column at x "
                        + "/".join(um(x, layout) for x in sorted(xs)) for side, xs in columns.items())
    report.check("deskew macros", count == 12 and not problems,
                 f"{count} {master}, lanes 0 and 2 R0 and lanes 1 and 3 MY, {figures}"
                 + (f"; {'; '.join(problems[:6])}" if problems else ""))

    # Overlap and the core
    core, _ = core_of(layout)
    blocks = {name: layout.box(name) for names in macros.values() for name in names}
    blocks.update({name: layout.box(name) for name in lanes.values()})
    names = sorted(blocks)
    clashes = [f"{a} and {b}".replace("\\", "") for index, a in enumerate(names) for b in names[index + 1:]
               if overlaps(blocks[a], blocks[b])]
    outside = [name.replace("\\", "") for names_of_lane in macros.values() for name in names_of_lane
               if not (core[0] <= blocks[name][0] and core[1] <= blocks[name][1]
                       and blocks[name][2] <= core[2] and blocks[name][3] <= core[3])]
    report.check("macro overlap and core", not clashes and not outside,
                 f"{len(clashes)} overlapping pairs of {len(blocks)} blocks, {count - len(outside)} of {count} "
                 f"deskew macros inside the core ({um(core[0], layout)}, {um(core[1], layout)}) to "
                 f"({um(core[2], layout)}, {um(core[3], layout)})"
                 + (f"; {'; '.join((clashes + outside)[:4])}" if clashes or outside else ""))


def check_halos(layout, settings, report):
    lanes = lanes_of(layout, settings)
    macros, _ = deskew_of(layout, settings)
    halo_x, halo_y = (round(float(value) * layout.dbu) for value in setting(settings, "MACRO_PLACE_HALO").split())
    blocks = list(lanes.values()) + [name for names in macros.values() for name in names]
    halos = []
    for name in blocks:
        box = layout.box(name)
        halos.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    inside = []
    for name, (master, x, *_rest) in layout.components.items():
        if x is None or layout.library.macros[master]["class"] != "CORE":
            continue
        box = layout.box(name)
        if any(overlaps(box, halo) for halo in halos):
            inside.append(name)
    report.check("macro halos", not inside,
                 f"{len(inside)} cells inside the {um(halo_x, layout)} x {um(halo_y, layout)} um halos of "
                 f"{len(blocks)} blocks" + (f", such as {inside[0]}" if inside else ""))


def check_pins(layout, settings, report):
    die = layout.die
    wrong = defaultdict(list)
    counted = 0
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        counted += 1
        side = next((wanted for prefix, wanted in SIDES.items() if name.startswith(prefix)), None)
        if side is None:
            wrong["no side given"].append(name)
            continue
        if not pin["boxes"]:
            wrong["not placed"].append(name)
            continue
        x1, y1, x2, y2 = pin["boxes"][0][1]
        edge = {"west": x1 <= die[0], "east": x2 >= die[2], "south": y1 <= die[1], "north": y2 >= die[3]}
        if not edge[side]:
            wrong[f"off the {side} edge"].append(name)
    problems = [f"{len(names)} {reason} ({' '.join(names[:4])})" for reason, names in wrong.items()]
    groups = ", ".join(f"{prefix}* {side}" for prefix, side in SIDES.items())
    report.check("pin sides", not wrong,
                 f"{counted - sum(len(names) for names in wrong.values())} of {counted} signal pins on their edge "
                 f"({groups})" + (f"; {'; '.join(problems)}" if problems else ""))


def tcl_commands(path):
    """Commands of a Tcl file, continuation lines joined."""
    with open(path) as text:
        joined = re.sub(r"\\\n", " ", text.read())
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def tcl_value(text, commands, settings):
    """Value of a Tcl word built from numbers, env settings and one level of set and expr."""
    variable = re.fullmatch(r"\$(\w+)", text)
    if variable:
        found = [command for command in commands if re.match(rf"set {variable.group(1)}\s", command)]
        if len(found) != 1:
            raise Unreadable(f"${variable.group(1)} is set {len(found)} times in the routing script")
        text = found[0].split(None, 2)[2]
    expression = re.fullmatch(r"\[expr \{(.*)\}\]", text)
    if expression:
        text = expression.group(1)
    text = re.sub(r"\$::env\((\w+)\)", lambda match: setting(settings, match.group(1)), text)
    if not re.fullmatch(r"[\d.\s+\-*/()]+", text):
        raise Unreadable(f"cannot evaluate {text!r} from the routing script")
    return float(eval(text, {"__builtins__": {}}))


def layer_range(text, settings):
    text = re.sub(r"\$::env\((\w+)\)", lambda match: setting(settings, match.group(1)), text)
    match = re.fullmatch(r"(\w+)-(\w+)", text)
    if not match:
        raise Unreadable(f"cannot read the layer range {text!r}")
    return match.group(1), match.group(2)


def check_layers(layout, settings, report):
    order = layout.library.layers
    top = setting(settings, "TOP_CHECK_SIGNAL_TOP")
    power_only = setting(settings, "TOP_CHECK_POWER_ONLY").split()
    ceiling = order.index(top)
    problems = []

    # Read the settings
    low, high = setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER")
    clock_low = setting(settings, "MIN_CLK_ROUTING_LAYER")
    if high != top:
        problems.append(f"MAX_ROUTING_LAYER is {high}")
    for name, layer in (("MIN_ROUTING_LAYER", low), ("MIN_CLK_ROUTING_LAYER", clock_low)):
        if order.index(layer) > ceiling:
            problems.append(f"{name} {layer} is above {top}")
    placer = setting(settings, "IO_PLACER_H").split() + setting(settings, "IO_PLACER_V").split()
    above = [layer for layer in placer if order.index(layer) > ceiling]
    if above:
        problems.append(f"pin layers {' '.join(above)} above {top}")

    # Read the routing script
    script = setting(settings, "FASTROUTE_TCL")
    commands = tcl_commands(script)
    ranges = {}
    for command in commands:
        match = re.match(r"set_routing_layers\s+-(signal|clock)\s+(\S+)", command)
        if match:
            ranges[match.group(1)] = layer_range(match.group(2), settings)
    if "signal" not in ranges:
        problems.append("the routing script sets no signal layers")
    for kind, (first, last) in ranges.items():
        if order.index(last) > ceiling:
            problems.append(f"the routing script lets {kind} wires reach {last}")

    # Hold the DEF to them
    pin_layers = sorted({box[0] for pin in layout.pins.values() if not pin["special"] for box in pin["boxes"]},
                        key=order.index)
    high_pins = [layer for layer in pin_layers if order.index(layer) > ceiling]
    if high_pins:
        problems.append(f"signal pins on {' '.join(high_pins)}")
    high_wires = {layer: count for layer, count in layout.wire_layers.items()
                  if layer in order and order.index(layer) > ceiling}
    if high_wires:
        problems.append("signal wires on " + ", ".join(f"{layer} ({count})" for layer, count in high_wires.items()))
    power_nets = {name for name, use in layout.net_use.items() if use in ("POWER", "GROUND")}
    foreign = {net for net, layer, _box in layout.special_shapes if layer in power_only and net not in power_nets}
    if foreign:
        problems.append(f"{' '.join(sorted(foreign))} on {' '.join(power_only)}")
    counts = {layer: sum(1 for _net, shape_layer, _box in layout.special_shapes if shape_layer == layer)
              for layer in power_only}
    empty = [layer for layer, count in counts.items() if not count]
    if empty:
        problems.append(f"no supply shapes on {' '.join(empty)}")
    wires = sum(layout.wire_layers.values())
    report.check("routing layers", not problems,
                 f"settings {low} to {high} (clock from {clock_low}), routing script "
                 + ", ".join(f"{kind} {first}-{last}" for kind, (first, last) in ranges.items())
                 + f"; pins on {' '.join(pin_layers)}; "
                 + (f"{wires} routed wire and via shapes" if wires else "no routed wires in this DEF")
                 + "; " + ", ".join(f"{layer} {count}" for layer, count in counts.items())
                 + f" supply shapes, all of {' and '.join(sorted(power_nets))}"
                 + (f"; {'; '.join(problems)}" if problems else ""))


def lane_bands(library, master):
    """Free M6 bands of the lane's view, in microns of its outline."""
    height = library.macros[master]["size"][1]
    blocked = sorted((box[1], box[3]) for layer, box in library.macros[master]["obstructions"] if layer == "M6")
    if not blocked:
        raise Unreadable(f"the {master} view has no M6 obstruction, so its bands are unknown")
    bands = []
    top = 0.0
    for low, high in blocked:
        if low - top >= 1.0:
            bands.append((top, low))
        top = max(top, high)
    if height - top >= 1.0:
        bands.append((top, height))
    return bands


def check_bands(layout, settings, report):
    lanes = lanes_of(layout, settings)
    master = setting(settings, "TOP_CHECK_LANE_MASTER")
    limit = number(settings, "TOP_CHECK_BAND_USE")
    problems = []

    # Find how the flow holds the top to the bands
    commands = tcl_commands(setting(settings, "FASTROUTE_TCL"))
    adjustments = [command for command in commands
                   if command.startswith("set_global_routing_region_adjustment") and re.search(r"-layer M6\b", command)]
    if not adjustments:
        raise Unreadable("the routing script sets no M6 adjustment over the lanes")
    values = set()
    for command in adjustments:
        match = re.search(r"-adjustment (\S+)", command)
        if not match:
            raise Unreadable("the M6 adjustment has no value")
        values.add(tcl_value(match.group(1), commands, settings))
    use = 1.0 - min(values)
    if use > limit + 1e-9:
        problems.append(f"the routing script leaves {use:.2f} of the band tracks to the top")

    # Place the view's bands over each lane
    bands = lane_bands(layout.library, master)
    start, count, step = layout.tracks[("M6", "Y")]
    tracks = [start + step * index for index in range(count)]
    placed = {}
    for lane, name in lanes.items():
        box = layout.box(name)
        for low, high in bands:
            corners = [layout.point(name, 0.0, low), layout.point(name, 0.0, high)]
            placed[(lane, low)] = (box[0], min(point[1] for point in corners),
                                   box[2], max(point[1] for point in corners))
    per_band = {key: sum(1 for y in tracks if band[1] <= y <= band[3]) for key, band in placed.items()}

    # Place the view's M6 obstructions, whose gaps outside the bands are the
    # windows that the view opens to its own pins
    windows_closed = {}
    for lane, name in lanes.items():
        rects = []
        for layer, box in layout.library.macros[master]["obstructions"]:
            if layer != "M6":
                continue
            corners = [layout.point(name, box[0], box[1]), layout.point(name, box[2], box[3])]
            rects.append((min(p[0] for p in corners), min(p[1] for p in corners),
                          max(p[0] for p in corners), max(p[1] for p in corners)))
        windows_closed[lane] = rects

    # Take the band tracks that the top's own M6 covers over each lane
    # Supply vias are left out, since the top reaches the lanes' straps through them.
    lane_boxes = {lane: layout.box(name) for lane, name in lanes.items()}
    half_track = round(layout.library.widths["M6"] * layout.dbu / 2)
    shapes = [("supply", box) for net, layer, box in layout.special_shapes
              if layer == "M6" and box[0] != box[2] and box[1] != box[3]]
    shapes += [("signal" if horizontal else "vertical", box) for net, box, horizontal in layout.m6_wires]
    shapes += [("pin", box) for pin in layout.pins.values() for layer, box in pin["boxes"] if layer == "M6"]
    covered = defaultdict(set)
    outside = defaultdict(int)
    first_outside = {}
    edge_reach = round(number(settings, "TOP_CHECK_PIN_REACH") * layout.dbu)
    for kind, box in shapes:
        for lane, lane_box in lane_boxes.items():
            if not overlaps(box, lane_box):
                continue
            # Wires that end on a lane pin reach only just over the lane's edge
            if min(box[2], lane_box[2]) - max(box[0], lane_box[0]) <= edge_reach:
                continue
            home = [key for key, band in placed.items() if key[0] == lane and band[1] <= box[1] and box[3] <= band[3]]
            if not home or kind in ("vertical", "pin"):
                # A wire in a pin window of the view reaches that pin
                if kind != "pin" and not any(overlaps(box, rect) for rect in windows_closed[lane]):
                    continue
                outside[kind] += 1
                first_outside.setdefault(kind, (lane, box))
                continue
            span = (max(box[0], lane_box[0]), min(box[2], lane_box[2]))
            covered[home[0]].update((kind, y, span) for y in tracks if box[1] - half_track < y < box[3] + half_track)
    if outside:
        problems.append("over a lane outside its bands: "
                        + ", ".join(f"{count} {kind} shapes (first in {first_outside[kind][0]} at "
                                    + ", ".join(f"{value / layout.dbu:.3f}" for value in first_outside[kind][1]) + " um)"
                                    for kind, count in outside.items()))

    # Measure the fullest band as wires across it
    # A band's use is the largest count of its tracks that carry a wire at
    # any one place along the lane, which is what crossing wires compete for.
    def share(key, kinds):
        spans = defaultdict(list)
        for kind, y, span in covered[key]:
            if kind in kinds:
                spans[y].append(span)
        cuts = sorted({edge for runs in spans.values() for run in runs for edge in run})
        most = 0
        for low, high in zip(cuts, cuts[1:]):
            middle = (low + high) / 2
            most = max(most, sum(1 for runs in spans.values() if any(a <= middle <= b for a, b in runs)))
        return most / per_band[key]

    fullest = max(placed, key=lambda key: share(key, ("supply", "signal")))
    total = share(fullest, ("supply", "signal"))
    supply = max(share(key, ("supply",)) for key in placed)
    if total > limit + 1e-9:
        problems.append(f"the band at {fullest[1]:.3f} um of lane {fullest[0]} is {total:.2f} full")
    report.check("M6 bands", not problems,
                 f"{len(bands)} bands a lane of {min(per_band.values())} to {max(per_band.values())} tracks; "
                 f"routing script adjusts M6 by {min(values):.2f} over the lanes, so the router takes up to "
                 f"{use:.2f}; the top's supply straps cover up to {supply:.2f} of a band; "
                 + (f"fullest band {total:.2f} at one place with the routed wires" if layout.m6_wires
                    else "no routed wires in this DEF to count")
                 + f"; at most {limit:.2f}"
                 + (f"; {'; '.join(problems)}" if problems else ""))


def check_utilization(layout, settings, report):
    target = number(settings, "PLACE_DENSITY")
    _, free = core_of(layout)
    area = 0
    cells = 0
    for name, (master, x, *_rest) in layout.components.items():
        if layout.library.macros[master]["class"] != "CORE" or master.startswith(FILLERS):
            continue
        width, height = layout.library.macros[master]["size"]
        area += round(width * layout.dbu) * round(height * layout.dbu)
        cells += 1
    share = area / free if free else float("inf")
    report.check("utilization", share <= target,
                 f"{share:.3f} of the top's own rows ({cells} cells, taps included, {area / layout.dbu ** 2:.0f} um2 "
                 f"in {free / layout.dbu ** 2:.0f} um2 free of lanes and macros), PLACE_DENSITY {target:.2f}")


def check_scan(layout, settings, report):
    library = layout.library
    chains = int(number(settings, "TOP_CHECK_SCAN_CHAINS"))
    segments = int(number(settings, "TOP_CHECK_LANE_SEGMENTS"))
    reach = round(number(settings, "TOP_CHECK_LOCKUP_REACH") * layout.dbu)
    flop_pattern = setting(settings, "TOP_CHECK_SCAN_FLOP")
    latch_pattern = setting(settings, "TOP_CHECK_LOCKUP_CELL")
    lanes = lanes_of(layout, settings)
    lane_master = setting(settings, "TOP_CHECK_LANE_MASTER")

    # Index the nets by pin
    net_of = {}
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN" and inst not in layout.components:
                continue
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((inst, pin))
                continue
            master = layout.components[inst][0]
            if library.macros[master]["pins"].get(pin, {}).get("direction") == "INPUT":
                loads[net].append((inst, pin))

    def output(inst):
        pins = library.macros[layout.components[inst][0]]["pins"]
        names = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
        return net_of.get((inst, names[0])) if len(names) == 1 else None

    def through(master):
        pins = library.macros[master]["pins"]
        inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1

    def follow(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                # A flop of the last FEC stage also reaches its fec_data
                # port through the port's inverter and buffer; only scan
                # outputs end a chain.
                if pin.startswith("scan_out["):
                    found.append(("port", pin))
                continue
            master = layout.components[inst][0]
            if fnmatch.fnmatch(master, flop_pattern) and pin == "SI":
                found.append(("flop", inst))
            elif fnmatch.fnmatch(master, latch_pattern) and pin == "D":
                found.append(("latch", inst))
            elif master == lane_master and pin.startswith("scan_in["):
                found.append(("lane", inst, pin))
            elif through(master) and inst not in seen:
                seen.add(inst)
                found += follow(output(inst), seen)
        return found

    scan_flops = sorted(name for name, (master, *_r) in layout.components.items()
                        if fnmatch.fnmatch(master, flop_pattern))
    latches = sorted(name for name, (master, *_r) in layout.components.items()
                     if fnmatch.fnmatch(master, latch_pattern))
    owner = {}
    started = 0
    complete = 0
    lengths = []
    faults = []
    distances = []
    farthest_latch = []
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            faults.append(f"no port scan_in[{chain}]")
            continue
        path = []
        end = None
        while net is not None and len(path) <= len(layout.components):
            reached = follow(net, set())
            if len(reached) > 1:
                end = "a fork"
                break
            if not reached:
                break
            step = reached[0]
            if step[0] == "port":
                end = step[1]
                break
            if step[0] != "lane" and step[1] in owner:
                end = f"{step[1]}, already on chain {owner[step[1]]}"
                break
            if step[0] == "lane":
                path.append(step)
                net = net_of.get((step[1], step[2].replace("scan_in", "scan_out")))
                continue
            owner[step[1]] = chain
            path.append(step)
            net = output(step[1])
        if path:
            started += 1
        entries = [index for index, step in enumerate(path) if step[0] == "lane"]
        wanted = (lanes[chain // segments], f"scan_in[{chain % segments}]")
        fault = None
        if end != f"scan_out[{chain}]":
            fault = f"chain {chain} ends at {end or 'no scan element'}"
        elif len(entries) != 1 or path[entries[0]][1:] != wanted:
            fault = f"chain {chain} does not pass {wanted[0]} {wanted[1]} once"
        else:
            entry = entries[0]
            before = path[entry - 1] if entry > 0 else None
            after = path[entry + 1:]
            if not before or before[0] != "latch" or [step[0] for step in after] != ["latch"]:
                fault = f"chain {chain} lacks a lockup latch on each side of {wanted[0]}"
            else:
                lengths.append(sum(1 for step in path[:entry] if step[0] == "flop"))
                # The entry latch stands beside the lane's scan input, the exit
                # latch beside the chain's scan_out port.
                layer, rect = library.macros[lane_master]["pins"][wanted[1]]["rects"][0]
                entry_target = layout.point(wanted[0], (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                port_boxes = layout.pins.get(f"scan_out[{chain}]", {}).get("boxes") or [(None, (0, 0, 0, 0))]
                port = port_boxes[0][1]
                exit_target = ((port[0] + port[2]) / 2, (port[1] + port[3]) / 2)
                for latch, target in ((before[1], entry_target), (after[0][1], exit_target)):
                    box = layout.box(latch)
                    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    distances.append(abs(centre[0] - target[0]) + abs(centre[1] - target[1]))
                    farthest_latch.append((distances[-1], latch))
        if fault:
            faults.append(fault)
        else:
            complete += 1

    if not started:
        report.check("scan chains", False,
                     f"the top's chains are not stitched: none of the {chains} scan_in ports reaches a scan flop, "
                     f"a lockup latch or a lane's scan pin ({len(scan_flops)} scan flops and {len(latches)} lockup "
                     f"latches in the top)")
    else:
        balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
        if lengths and not balanced:
            faults.insert(0, "top segments differ by more than one flop")
        stitched = len(set(owner) & set(scan_flops))
        report.check("scan chains", complete == chains and balanced and stitched == len(scan_flops),
                     f"{complete} of {chains} chains whole, top segments of "
                     + (f"{min(lengths)} to {max(lengths)} flops" if lengths else "no length")
                     + f", {stitched} of {len(scan_flops)} top scan flops stitched"
                     + (f"; {'; '.join(faults[:4])}" if faults else ""))
    far = [distance for distance in distances if distance > reach]
    worst_latch = max(farthest_latch)[1] if farthest_latch else ""
    report.check("lockup latches", len(distances) == 2 * chains and not far,
                 f"{len(distances)} of {2 * chains} lockup latches traced beside their lane scan input or scan_out port, {len(far)} beyond "
                 f"{um(reach, layout)} um" + (f", farthest {um(max(distances), layout)} um ({worst_latch})" if distances else "")
                 + f" ({len(latches)} {latch_pattern} in the top)")


def main():
    parser = argparse.ArgumentParser(description="Check the placed top against its floorplan and scan targets")
    parser.add_argument("def_file")
    parser.add_argument("--config", action="append", default=[], help="make files with the flow's settings")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for a make variable")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    report = Report()
    try:
        defines = dict(item.split("=", 1) for item in args.define)
        settings = read_settings(args.config, defines)
        lefs = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(args.platform, "lef", f"{setting(settings, 'TOP_CHECK_DESKEW_MASTER')}.lef"),
                 args.lane_lef]
        print(f"check_top_floorplan: reading {len(lefs)} LEF files", flush=True)
        library = Library(lefs)
        print(f"check_top_floorplan: reading {args.def_file}", flush=True)
        layout = Layout(args.def_file, library)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        report.check("inputs", False, f"could not read: {error}")
        sys.exit(1)

    unknown = sorted({master for master, *_r in layout.components.values() if master not in library.macros})
    unplaced = sorted(name for name, (_m, x, *_r) in layout.components.items() if x is None)
    readable = layout.die is not None and layout.dbu and layout.components and not unknown and not layout.unparsed
    report.check("inputs", readable and not unplaced,
                 f"{len(layout.components)} instances, {len(layout.pins)} pins, {len(layout.nets)} nets, "
                 f"{len(layout.unparsed)} entries not understood, {len(unknown)} unknown masters, "
                 f"{len(unplaced)} unplaced"
                 + (f"; {'; '.join((layout.unparsed + unknown + unplaced)[:4])}"
                    if layout.unparsed or unknown or unplaced else ""))
    if not readable:
        sys.exit(1)

    checks = [
        ("lane array", check_lane_array),
        ("channels", check_channels),
        ("deskew macros", check_deskew),
        ("macro halos", check_halos),
        ("pin sides", check_pins),
        ("routing layers", check_layers),
        ("M6 bands", check_bands),
        ("utilization", check_utilization),
        ("scan chains", check_scan),
    ]
    for name, check in checks:
        try:
            check(layout, settings, report)
        except (Unreadable, OSError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            report.check(name, False, f"could not run: {error}")
    print(f"check_top_floorplan: {report.failures} failed", flush=True)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
