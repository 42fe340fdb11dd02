#!/usr/bin/env python3
"""Share of SLVT cells in a level's netlist, against the specification's 32%."""

import argparse
import re
import sys

LIMIT_PCT = 32.0

# ASAP7 cell names end in the flavour: _L (LVT), _R (RVT), _SL (SLVT), _SRAM
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    counts = {}
    for line in open(args.netlist):
        match = CELL.match(line)
        if match and not match.group(1).startswith(SKIPPED):
            counts[match.group(2)] = counts.get(match.group(2), 0) + 1

    total = sum(counts.values())
    if total == 0:
        print("FAIL  %s: no ASAP7 cell found in %s" % (args.name, args.netlist))
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join("%s %d" % (key, counts[key]) for key in sorted(counts))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print("%s  %s: SLVT %.1f%% of %d cells (limit %.0f%%; %s)" % (verdict, args.name, share, total, LIMIT_PCT, flavours))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
