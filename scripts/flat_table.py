#!/usr/bin/env python3
"""Flat slack per port group and copy as an RST table, from flat_timing.tcl's TSV."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    groups = {}
    order = []
    instances = []
    for line in open(args.tsv):
        if line.startswith("#") or line.startswith("mode\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 11:
            sys.exit(f"flat_table: unparsed line: {line.rstrip()}")
        mode, group, _direction, budget, instance, setup_slow, _setup_fast, _hold_slow, hold_fast = fields[:9]
        if mode != args.mode:
            continue
        if group not in groups:
            groups[group] = {"budget": budget, "cells": {}}
            order.append(group)
        if instance not in instances:
            instances.append(instance)
        if setup_slow == "untimed":
            cell = "untimed"
        else:
            cell = f"{float(setup_slow):.1f} / {float(hold_fast):.1f}"
        groups[group]["cells"][instance] = cell
    if not order:
        sys.exit(f"flat_table: no {args.mode} rows in {args.tsv}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - group")
    print("     - budget (ps)")
    for instance in instances:
        print(f"     - {instance}")
    for group in order:
        print(f"   * - ``{group}``")
        print(f"     - {groups[group]['budget']}")
        for instance in instances:
            print(f"     - {groups[group]['cells'].get(instance, 'missing')}")


if __name__ == "__main__":
    main()
