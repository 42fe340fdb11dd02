#!/usr/bin/env python3
"""Partition abstract for the top, with its M6 as routed over the pin band."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--band", type=float, required=True)
    parser.add_argument("--out", required=True)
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
    for x0, y0, x1, y1 in shapes:
        lines.append(f"     RECT  {max(x0, 0.0):.3f} {max(y0, 0.0):.3f} {min(x1, args.band):.3f} {min(y1, height):.3f} ;")
    open(args.out, "w").write(lef.replace(blockage.group(1), "\n".join(lines), 1))
    print(f"band_abstract: {len(shapes)} M6 shapes of the partition over x < {args.band} um")


if __name__ == "__main__":
    main()
