#!/usr/bin/env python3
"""Block the lane's own M6 wires that its abstract leaves open.

The lane's abstract blocks M6 between its bands, but leaves a strip along
each side free for the top to reach the side pins, and windows towards the
pins away from the sides. The lane's own M6 wires and vias that run into
that strip or a window are then invisible to the top's router, which drew a
top wire over one of them (a short between two of lane 1's outputs in the
GDS trace of run top-11). This script reads the routed lane's DEF and the
technology LEF, finds every M6 shape of the lane's signal nets that the
abstract's M6 obstructions do not cover, and adds it to them, less the pin
shapes of its own net, which the top must still reach, and less the wires
and vias of that net within 0.2 um of those pins.

It fails if a via in the DEF has no definition, if the abstract has no M6
obstruction section, or if a shape would cover another net's pin.
"""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_via_shapes(tech_lef, layer):
    """Return {via name: [boxes on the layer, in microns]} from a LEF"""
    vias = {}
    name = None
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
                current = None
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                current = words[1]
            elif name and words[0] == "RECT" and current == layer:
                vias[name].append(tuple(float(value) for value in words[1:5]))
    return vias


def read_lane(def_path, layer, vias):
    """Return dbu, pins {net: [boxes]}, and shapes [(net, box)] on the layer"""
    dbu = None
    pins = {}
    shapes = []
    section = None
    net = None
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] in ("PINS", "NETS") and section is None:
                section = words[0]
                statement = ""
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "PINS":
                take_pin(text, layer, pins)
            else:
                shapes.extend(take_net(text, layer, vias, dbu))
    if dbu is None:
        raise Unreadable("no UNITS in the DEF")
    return dbu, pins, shapes


def take_pin(text, layer, pins):
    match = re.search(r"\+ NET (\S+)", text)
    if not match:
        return
    net = match.group(1)
    for port in re.split(r"\+ PORT", text):
        box = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not box or not place or box.group(1) != layer:
            continue
        if place.group(3) != "N":
            raise Unreadable(f"pin of {net} has orientation {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(box.group(index)) for index in range(2, 6))
        pins.setdefault(net, []).append((x + x0, y + y0, x + x1, y + y1))


def take_net(text, layer, vias, dbu):
    head = re.match(r"\s*- (\S+)", text)
    if not head:
        raise Unreadable(f"net entry not understood: {text[:80]}")
    net = head.group(1)
    found = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != layer:
            # A via whose lower layer is another one may still reach M6
            if words and len(words) >= 5 and words[1] == "(":
                point_via = via_after_points(words)
                if point_via:
                    (x, y), name = point_via
                    found.extend((net, box) for box in via_boxes(name, x, y, vias, dbu))
            continue
        points = []
        index = 1
        rest = []
        while index < len(words):
            if words[index] == "(":
                values = words[index + 1:words.index(")", index)]
                index = words.index(")", index) + 1
                x = points[-1][0] if values[0] == "*" and points else None
                y = points[-1][1] if len(values) > 1 and values[1] == "*" and points else None
                x = int(values[0]) if x is None else x
                y = int(values[1]) if y is None else y
                points.append((x, y))
            else:
                rest = words[index:]
                break
        half = round(0.016 * dbu)
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            found.append((net, (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)))
        if rest and points:
            x, y = points[-1]
            if rest[0] == "RECT":
                values = [int(value) for value in rest if re.fullmatch(r"-?\d+", value)][:4]
                found.append((net, (x + values[0], y + values[1], x + values[2], y + values[3])))
            elif rest[0] not in (";",):
                found.extend((net, box) for box in via_boxes(rest[0], x, y, vias, dbu))
    return found


def via_after_points(words):
    """Return the last point and the via name of a wire part, if it ends on a via"""
    points = []
    index = 1
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        if "*" not in values:
            points.append((int(values[0]), int(values[1])))
        index = end + 1
    if index < len(words) and points and words[index] not in ("RECT", ";"):
        return points[-1], words[index]
    return None


def via_boxes(name, x, y, vias, dbu):
    if name not in vias:
        raise Unreadable(f"via {name} has no definition in the technology LEF")
    return [(x + round(x0 * dbu), y + round(y0 * dbu), x + round(x1 * dbu), y + round(y1 * dbu))
            for x0, y0, x1, y1 in vias[name]]


def subtract(rects, cut):
    """Cut one box out of a list of boxes"""
    cx0, cy0, cx1, cy1 = cut
    result = []
    for x0, y0, x1, y1 in rects:
        if cx1 <= x0 or cx0 >= x1 or cy1 <= y0 or cy0 >= y1:
            result.append((x0, y0, x1, y1))
            continue
        if cx0 > x0:
            result.append((x0, y0, cx0, y1))
        if cx1 < x1:
            result.append((cx1, y0, x1, y1))
        mx0, mx1 = max(x0, cx0), min(x1, cx1)
        if cy0 > y0:
            result.append((mx0, y0, mx1, cy0))
        if cy1 < y1:
            result.append((mx0, cy1, mx1, y1))
    return result


def bloat(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def touches(a, b):
    return not (a[2] < b[0] or a[0] > b[2] or a[3] < b[1] or a[1] > b[3])


def covered(box, rects):
    left = [box]
    for rect in rects:
        left = subtract(left, rect)
        if not left:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lane_def")
    parser.add_argument("lef", help="the abstract LEF, changed in place")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="M6")
    args = parser.parse_args()
    try:
        vias = read_via_shapes(args.tech_lef, args.layer)
        dbu, pins, shapes = read_lane(args.lane_def, args.layer, vias)
        with open(args.lef) as handle:
            lines = handle.read().split("\n")
        # Find the M6 section of the obstructions and its rectangles
        start = None
        in_obs = False
        obstructions = []
        end = None
        for index, line in enumerate(lines):
            words = line.split()
            if words == ["OBS"]:
                in_obs = True
            elif in_obs and words[:2] == ["LAYER", args.layer]:
                start = index
            elif in_obs and start is not None and end is None:
                if words and words[0] == "RECT":
                    obstructions.append(tuple(round(float(value) * dbu) for value in words[1:5]))
                else:
                    end = index
            if in_obs and words == ["END"]:
                in_obs = False
        if start is None or end is None:
            raise Unreadable(f"the abstract has no {args.layer} obstruction section")
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"lane_edge_obstructions: FAIL, could not run: {error}")
        sys.exit(1)

    pin_boxes = [(net, box) for net, boxes in pins.items() for box in boxes]
    near = round(0.2 * dbu)
    added = []
    for net, box in shapes:
        if covered(box, obstructions):
            continue
        pieces = [box]
        for own in pins.get(net, []):
            pieces = subtract(pieces, own)
        for piece in pieces:
            # A wire or via of the pin's own net within 0.2 um of the pin stays
            # open, since as an obstruction it would sit in the end-of-line
            # keep-out of the top's wire on that pin (2,107 markers of
            # sign-off's routing check on trial top-25, 171 on run top-27 from
            # vias 29 nm beside their pins); the pin keeps other nets off it.
            if any(touches(piece, bloat(own, near)) for own in pins.get(net, [])):
                continue
            for other, pin in pin_boxes:
                if other != net and not (piece[2] <= pin[0] or piece[0] >= pin[2] or piece[3] <= pin[1] or piece[1] >= pin[3]):
                    print(f"lane_edge_obstructions: FAIL, a wire of {net} covers the pin of {other}")
                    sys.exit(1)
            added.append(piece)
    added = sorted(set(added))
    new_lines = [f"        RECT {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f} ;" for x0, y0, x1, y1 in added]
    lines[end:end] = new_lines
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))
    print(f"lane_edge_obstructions: {len(shapes)} {args.layer} shapes of signal nets, "
          f"{len(added)} outside the abstract's obstructions added to them")


if __name__ == "__main__":
    main()
