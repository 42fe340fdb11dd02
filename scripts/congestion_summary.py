#!/usr/bin/env python3
"""Sum a global-route congestion report of tdma_cluster by floorplan region."""

import argparse
import collections
import re
import sys


def partitions(def_path, lef_path):
    size = None
    for line in open(lef_path):
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        sys.exit("no SIZE in %s" % lef_path)
    units = None
    boxes = []
    for line in open(def_path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*-\s+(u_part\d)\s+tdma_copy\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            boxes.append((x, y, x + size[0], y + size[1]))
        if line.startswith("PINS"):
            break
    if len(boxes) != 4:
        sys.exit("found %d partitions in %s" % (len(boxes), def_path))
    return boxes


def region(x, y, boxes):
    inner_left = min(box[2] for box in boxes)
    inner_right = max(box[0] for box in boxes)
    outer_left = min(box[0] for box in boxes)
    outer_right = max(box[2] for box in boxes)
    row_low = min(box[1] for box in boxes)
    row_high = max(box[3] for box in boxes)
    pair_low = min(box[3] for box in boxes)
    pair_high = max(box[1] for box in boxes)
    if y < row_low:
        return "bottom band"
    if y >= row_high:
        return "top band"
    if inner_left <= x < inner_right:
        return "spine between the columns"
    if x < outer_left or x >= outer_right:
        return "edge strips"
    if pair_low <= y < pair_high:
        return "pair channel"
    for box in boxes:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            to_spine = box[2] - x if box[2] <= inner_left else x - box[0]
            half = "spine-side" if to_spine < (box[2] - box[0]) / 2 else "core-side"
            return "over a partition, %s half" % half
    return "elsewhere"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the partitions' places")
    parser.add_argument("--lef", required=True, help="the partition's LEF, for its size")
    args = parser.parse_args()
    boxes = partitions(args.def_file, args.lef)

    overflow = collections.Counter()
    cells = collections.Counter()
    pending = None
    for line in open(args.report):
        match = re.match(r"violation type: (\w+) congestion", line)
        if match:
            pending = [match.group(1).lower(), None]
            continue
        match = re.search(r"congestion:(\d+)", line)
        if match and pending:
            pending[1] = int(match.group(1))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and pending:
            if pending[1] is None:
                sys.exit("no congestion figure before: %s" % line.strip())
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            key = (region(x, y, boxes), pending[0])
            overflow[key] += pending[1]
            cells[key] += 1
            pending = None
    if not cells:
        sys.exit("no congestion entries read from %s" % args.report)

    print("%-40s %-10s %8s %9s" % ("region", "direction", "gcells", "overflow"))
    for key in sorted(overflow, key=lambda k: -overflow[k]):
        print("%-40s %-10s %8d %9d" % (key[0], key[1], cells[key], overflow[key]))
    print("%-40s %-10s %8d %9d" % ("total", "", sum(cells.values()), sum(overflow.values())))


if __name__ == "__main__":
    main()
