#!/usr/bin/env python3
"""The top's M6 over its partitions, in the partition's own coordinates.

The partition's ECO routes in the spine-side pin band, where the top routes
on M6 round the partition's M6. Every M6 shape of the top's routed nets that
lies over a copy of the partition is written as a rectangle in the
partition's coordinates (undoing each copy's place and mirror), one per
line, in database units, so that the ECO can keep its new wires off them.
"""

import argparse
import re
import sys


def read_lef_vias(path, layer):
    """M6 rectangles of the fixed vias of a LEF, by via name."""
    vias = {}
    name = None
    current = None
    units = 1000
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2 and words[-1] != ";":
            name = words[1]
            vias[name] = []
            current = None
        elif name and words[0] == "LAYER":
            current = words[1]
        elif name and words[0] == "RECT" and current == layer:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            vias[name].append((round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units)))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return vias


def read_def(path, layer, width):
    """Component places, the DEF's own vias' rectangles on the layer, and the layer's routes."""
    text = open(path).read()
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             text, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            rects = []
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                if match.group(1) == layer:
                    rects.append(tuple(int(match.group(index)) for index in range(2, 6)))
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) \S+ (\S+).*\+ CUTSPACING (\d+) (\d+)"
                             r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
            if rule:
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
                rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
                space_x, space_y = int(rule.group(5)), int(rule.group(6))
                array_x = columns * cut_x + (columns - 1) * space_x
                array_y = rows * cut_y + (rows - 1) * space_y
                bottom, top = rule.group(3), rule.group(4)
                if layer in (bottom, top):
                    index = 7 if layer == bottom else 9
                    enclose_x, enclose_y = int(rule.group(index)), int(rule.group(index + 1))
                    half_x, half_y = array_x // 2 + enclose_x, array_y // 2 + enclose_y
                    rects.append((-half_x, -half_y, half_x, half_y))
            vias[name] = rects

    shapes = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit("top_m6: %s has no NETS section" % path)
    half = width // 2
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)"
                             r"(?:RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+))?",
                             section.group(1)):
        route_layer, points, via = match.group(1), match.group(2), match.group(7)
        patch = match.group(3)
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        x, y = int(coordinates[0][0]), int(coordinates[0][1])
        if route_layer == layer and patch is not None:
            dx1, dy1, dx2, dy2 = (int(match.group(index)) for index in range(3, 7))
            shapes.append((x + dx1, y + dy1, x + dx2, y + dy2))
        if route_layer == layer:
            for next_x, next_y in coordinates[1:]:
                next_x = x if next_x == "*" else int(next_x)
                next_y = y if next_y == "*" else int(next_y)
                shapes.append((min(x, next_x) - half, min(y, next_y) - half, max(x, next_x) + half, max(y, next_y) + half))
                x, y = next_x, next_y
        if via and via not in ("NEW", ";") and not via.startswith("+"):
            yield_rects = VIA_RECTS.get(via)
            if yield_rects is None and via in vias:
                yield_rects = vias[via]
            if yield_rects is None:
                sys.exit("top_m6: via %s is not defined" % via)
            for x1, y1, x2, y2 in yield_rects:
                shapes.append((x + x1, y + y1, x + x2, y + y2))
    return components, shapes


VIA_RECTS = {}


def read_pins(path, layer):
    """The partition's pin shapes on the layer, placed."""
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("top_m6: %s has no PINS section" % path)
    rects = []
    pending = []
    for match in re.finditer(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                             r"|\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1)):
        if match.group(1):
            if match.group(1) == layer:
                pending.append(tuple(int(match.group(index)) for index in range(2, 6)))
            continue
        x, y, orient = int(match.group(6)), int(match.group(7)), match.group(8)
        if orient != "N" and pending:
            sys.exit("top_m6: a pin placed %s, which this script does not turn" % orient)
        rects.extend((x + x1, y + y1, x + x2, y + y2) for x1, y1, x2, y2 in pending)
        pending = []
    return rects


def candidates(buckets, rect):
    return [shape for row in range(rect[1] // 2000 - 1, rect[3] // 2000 + 2)
            for column in range(rect[0] // 2000 - 1, rect[2] // 2000 + 2)
            for shape in buckets.get((row, column), [])]


def near(rect, others, gap):
    x1, y1, x2, y2 = rect
    return any(x1 - gap < o[2] and o[0] < x2 + gap and y1 - gap < o[3] and o[1] < y2 + gap for o in others)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with fixed vias")
    parser.add_argument("--master", default="tdma_copy")
    parser.add_argument("--size", required=True, help="the partition's width and height in um, as W,H")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--width", type=int, default=32, help="the layer's wire width in database units")
    parser.add_argument("--partition-def", required=True,
                        help="the partition's DEF, whose pins the top's wires reach on the layer")
    parser.add_argument("--own-gap", type=int, default=1,
                        help="leave out the top's shapes within this many database units of the partition's wires")
    parser.add_argument("--blockers", help="with --check, write the top's shapes that the clashes come near")
    parser.add_argument("--out", required=True, help="the blockages, or with --check the clashes")
    parser.add_argument("--check", help="the partition's DEF after its ECO: fails if a shape on the layer "
                        "that the ECO added lies within the layer's spacing of a shape of the top")
    args = parser.parse_args()

    for path in args.lef:
        for name, rects in read_lef_vias(path, args.layer).items():
            VIA_RECTS.setdefault(name, rects)
    components, shapes = read_def(args.def_file, args.layer, args.width)
    width, height = (round(float(value) * 1000) for value in args.size.split(","))
    copies = [(x, y, orient) for master, x, y, orient in components.values() if master == args.master]
    if not copies:
        sys.exit("top_m6: no %s in %s" % (args.master, args.def_file))

    found = set()
    for x1, y1, x2, y2 in shapes:
        for x, y, orient in copies:
            if x2 <= x or x1 >= x + width or y2 <= y or y1 >= y + height:
                continue
            if orient == "N":
                rect = (x1 - x, y1 - y, x2 - x, y2 - y)
            elif orient == "FN":
                rect = (x + width - x2, y1 - y, x + width - x1, y2 - y)
            else:
                sys.exit("top_m6: %s placed %s, which this script does not undo" % (args.master, orient))
            found.add((max(rect[0], 0), max(rect[1], 0), min(rect[2], width), min(rect[3], height)))
    pins = read_pins(args.partition_def, args.layer)
    _, own = read_def(args.partition_def, args.layer, args.width)
    # Shapes that touch a pin or a wire of the partition are the top's
    # connections to its pins, and are left out. New wires near them are
    # caught by --check.
    buckets = {}
    for gap, shapes in ((1, pins), (args.own_gap, own)):
        for shape in shapes:
            grown = (shape[0] - gap, shape[1] - gap, shape[2] + gap, shape[3] + gap)
            for row in range(grown[1] // 2000, grown[3] // 2000 + 1):
                for column in range(grown[0] // 2000, grown[2] // 2000 + 1):
                    buckets.setdefault((row, column), []).append(grown)
    kept = set()
    for rect in found:
        if not near(rect, candidates(buckets, rect), 0):
            kept.add(rect)
    dropped = len(found) - len(kept)
    if args.check:
        # Shapes added by the ECO, against every shape of the top over a copy
        # A shape inside one of the frozen layout's wires or pins is not new
        _, after = read_def(args.check, args.layer, args.width)
        own_buckets = {}
        for shape in own + pins:
            for row in range(shape[1] // 2000, shape[3] // 2000 + 1):
                for column in range(shape[0] // 2000, shape[2] // 2000 + 1):
                    own_buckets.setdefault((row, column), []).append(shape)
        added = set(rect for rect in after if not any(
            o[0] <= rect[0] and o[1] <= rect[1] and rect[2] <= o[2] and rect[3] <= o[3]
            for o in candidates(own_buckets, rect)))
        top_buckets = {}
        for shape in found:
            for row in range(shape[1] // 2000, shape[3] // 2000 + 1):
                for column in range(shape[0] // 2000, shape[2] // 2000 + 1):
                    top_buckets.setdefault((row, column), []).append(shape)
        clashes = [rect for rect in added if near(rect, candidates(top_buckets, rect), args.width)]
        print("top_m6: the ECO added %d %s shapes, %d of them within %d of the top's"
              % (len(added), args.layer, len(clashes), args.width))
        with open(args.out, "w") as out:
            for rect in sorted(clashes):
                out.write("%d %d %d %d\n" % rect)
        if args.blockers:
            blockers = set()
            for rect in clashes:
                x1, y1, x2, y2 = rect
                grown = (x1 - args.width, y1 - args.width, x2 + args.width, y2 + args.width)
                blockers.update(o for o in candidates(top_buckets, grown) if near(rect, [o], args.width))
            with open(args.blockers, "w") as out:
                for rect in sorted(blockers):
                    out.write("%d %d %d %d\n" % rect)
        return 1 if clashes else 0
    found = kept
    with open(args.out, "w") as out:
        for rect in sorted(found):
            out.write("%d %d %d %d\n" % rect)
    print("top_m6: %d %s shapes of the top over %d copies of %s, %d more at its own pins and wires"
          % (len(found), args.layer, len(copies), args.master, dropped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
