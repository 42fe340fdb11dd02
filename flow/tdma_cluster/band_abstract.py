#!/usr/bin/env python3
"""Partition abstract for the top, with its M6 as routed over the pin band."""
# Each spine-side pin strip is also given to the top as a short pin segment,
# the rest of the strip blocked. The global router takes a block's pin where
# the pin meets the block's edge, so with whole strips every wire ran to the
# spine channel's edge and along M6 over the band, and M7 over the band stayed
# three quarters empty. The segments stand at SLOTS places across the band,
# in turn by height, so that the wires climb on M7 spread over it. Where the
# spine's cells stand beside the partition (outline B), the segments keep
# to the band's first REACH um, since a wire from there crosses the band on
# the few M6 tracks that the partition leaves free.
# The partition's own abstract blocks all of M6. Over the band of spine-side
# pin strips the top needs the free M6 tracks between the partition's wires,
# so there the blockage is replaced by the partition's routed M6 shapes, read
# from its final DEF. Generated file; this script writes it.

import argparse
import re
import sys

LAYER = "M6"

# M6 enclosure of the default vias that touch M6 (half sizes, um)
VIA_M6 = {"VIA56": (0.023, 0.016), "VIA67": (0.027, 0.016)}


def def_shapes(path, band):
    dbu = 1000
    section = None
    shapes = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
            continue
        if line.startswith("SPECIALNETS"):
            section = "special"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        match = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\s+(.*)$", line.strip())
        if not match:
            continue
        layer, rest = match.groups()
        width = 0.032
        if section == "special":
            width = int(rest.split()[0]) / dbu
        tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|\b(VIA\w+)\b", rest)
        points = []
        last = (None, None)
        for x, y, rx0, ry0, rx1, ry1, via in tokens:
            if via:
                if via in VIA_M6 and last[0] is not None:
                    half_x, half_y = VIA_M6[via]
                    shapes.append((last[0] - half_x, last[1] - half_y, last[0] + half_x, last[1] + half_y))
                continue
            if rx0:
                if layer == LAYER and last[0] is not None:
                    shapes.append((last[0] + int(rx0) / dbu, last[1] + int(ry0) / dbu,
                                   last[0] + int(rx1) / dbu, last[1] + int(ry1) / dbu))
                continue
            px = last[0] if x == "*" else int(x) / dbu
            py = last[1] if y == "*" else int(y) / dbu
            last = (px, py)
            points.append(last)
        if layer != LAYER:
            continue
        half = width / 2
        extension = 0.0 if section == "special" else half
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes.append((min(x0, x1) - extension, min(y0, y1) - half,
                           max(x0, x1) + extension, max(y0, y1) + half))
    return [shape for shape in shapes if shape[0] < band]


STRIP = re.compile(r"(  PIN (\S+)\n(?:(?!  END ).*\n)*?      LAYER M6 ;\n        RECT  )0 ([\d.]+) ([\d.]+) ([\d.]+)( ;)")


def segments(lef, band, slots, length, straps=None, reach=None):
    """Short pin segments in turn across the band; the rest of each strip is blocked."""
    strips = []
    for match in STRIP.finditer(lef):
        name, y0, x1, y1 = match.group(2), float(match.group(3)), float(match.group(4)), float(match.group(5))
        if name == "clk" or x1 < band - 1.0:
            continue
        strips.append((y0, match))
    if len(strips) < 400:
        sys.exit(f"band_abstract: only {len(strips)} pin strips found")
    strips.sort(key=lambda item: item[0])
    # Places on the M7 track grid across the band, clear of the strap pairs
    # by 0.3 um, and SLOTS of them evenly spread
    first, last = 1.0, band - 1.5 - length
    if reach:
        last = min(last, reach - length)
    places = []
    step = 0.064
    x = round(first / step) * step
    while x <= last:
        clear = True
        if straps:
            offset, strap_pitch, strap_width = straps
            phase = (x - offset) % strap_pitch
            clear = not (phase > strap_pitch - length - 0.3 or phase < strap_width + 0.3)
        if clear:
            places.append(x)
        x += step
    if len(places) < slots:
        sys.exit(f"band_abstract: only {len(places)} places for {slots} slots")
    chosen = [places[round(k * (len(places) - 1) / max(slots - 1, 1))] for k in range(slots)]
    blocked = []
    edits = {}
    for index, (y0, match) in enumerate(strips):
        x0 = chosen[index % slots]
        x1, y1 = float(match.group(4)), float(match.group(5))
        edits[match.start()] = (match, f"{match.group(1)}{x0:.3f} {y0:.3f} {x0 + length:.3f} {y1:.3f}{match.group(6)}")
        blocked.append(f"     RECT  0.000 {y0:.3f} {x0:.3f} {y1:.3f} ;")
        blocked.append(f"     RECT  {x0 + length:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    out = []
    position = 0
    for start in sorted(edits):
        match, text = edits[start]
        out.append(lef[position:match.start()])
        out.append(text)
        position = match.end()
    out.append(lef[position:])
    print(f"band_abstract: {len(strips)} pin strips cut to {length} um segments at {slots} places")
    return "".join(out), blocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--band", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slots", type=int, default=0, help="segment places across the band; 0 keeps whole strips")
    parser.add_argument("--segment", type=float, default=1.0, help="segment length, um")
    parser.add_argument("--reach", type=float, default=0.0, help="segments only this far into the band, um; 0 spreads them over it")
    parser.add_argument("--straps", default="", help="OFFSET,PITCH,WIDTH of the top's M7 strap pairs over the partition; segments keep clear of them")
    args = parser.parse_args()

    lef = open(args.lef).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
    if not size:
        sys.exit("band_abstract: the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    blockage = re.search(r"(    LAYER M6 ;\n\s+RECT\s+0 0 ([\d.]+) ([\d.]+) ;)", lef)
    if not blockage or abs(float(blockage.group(2)) - width) > 1e-3 or abs(float(blockage.group(3)) - height) > 1e-3:
        sys.exit("band_abstract: the abstract has no M6 blockage over the whole die")

    shapes = def_shapes(args.def_path, args.band)
    if not shapes:
        sys.exit("band_abstract: no routed M6 found in the pin band")
    lines = ["    LAYER M6 ;", f"     RECT  {args.band:.3f} 0 {width:.3f} {height:.3f} ;"]
    if args.slots:
        straps = tuple(float(value) for value in args.straps.split(",")) if args.straps else None
        lef, blocked = segments(lef, args.band, args.slots, args.segment, straps, args.reach)
        lines.extend(blocked)
    for x0, y0, x1, y1 in shapes:
        lines.append(f"     RECT  {max(x0, 0.0):.3f} {max(y0, 0.0):.3f} {min(x1, args.band):.3f} {min(y1, height):.3f} ;")
    open(args.out, "w").write(lef.replace(blockage.group(1), "\n".join(lines), 1))
    print(f"band_abstract: {len(shapes)} M6 shapes of the partition over x < {args.band} um")


if __name__ == "__main__":
    main()
