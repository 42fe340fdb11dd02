#!/usr/bin/env python3
"""Write the partition's port budgets, initial and after the rebudget, as CSV.

The budgets are read from the two tables of "Copy partition floorplan and
port budgets" (doc/budgets.rst, section "Port budgets"), the only place that
keeps the initial figures beside the rebudget. The partition's constraints
(constraints/tdma_copy_ports.tcl) are read only to check them against the
document: the budget that the constraints apply to a row's ports must be one
of the figures in that row.
"""

import argparse
import csv
import fnmatch
import re
import sys

SECTION = "Port budgets"
TABLES = ("Core side", "Spine side")
HEADINGS = set("=-~^")

COLUMNS = ("side", "ports", "dir", "block_ps", "initial_ps", "after_ps", "constraint_ps", "note")


class BudgetError(Exception):
    pass


def sections(lines):
    """Yield (title, first line index) for every heading."""
    for index in range(1, len(lines)):
        rule = lines[index].rstrip()
        title = lines[index - 1].rstrip()
        if title and rule and set(rule) <= HEADINGS and len(set(rule)) == 1 and len(rule) >= len(title):
            yield title, index + 1


def list_table(lines, start):
    """Rows of the first list-table at or after start, as lists of cell texts."""
    index = start
    while index < len(lines) and not lines[index].strip().startswith(".. list-table::"):
        index += 1
    if index == len(lines):
        raise BudgetError(f"no list-table after line {start}")
    rows = []
    index += 1
    while index < len(lines):
        line = lines[index].rstrip()
        stripped = line.strip()
        if stripped.startswith(":"):
            pass
        elif stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and line.startswith("       "):
            rows[-1][-1] += " " + stripped
        elif stripped and not line.startswith(" "):
            break
        index += 1
    if len(rows) < 2:
        raise BudgetError(f"the list-table after line {start} has no body")
    return rows


def picoseconds(text, column, row):
    figures = [int(value) for value in re.findall(r"(\d+) ps", text)]
    if not figures:
        raise BudgetError(f"row {row}: no figure in ps in column '{column}': {text!r}")
    return figures


def port_names(text):
    names = re.findall(r"``([^`]+)``", text)
    if not names:
        raise BudgetError(f"no port name in {text!r}")
    return names


def read_document(path):
    lines = open(path).read().splitlines()
    found = dict(sections(lines))
    if SECTION not in found:
        raise BudgetError(f"{path}: no section '{SECTION}'")
    rows = []
    for side in TABLES:
        titles = [(title, start) for title, start in sections(lines) if title == side and start > found[SECTION]]
        if not titles:
            raise BudgetError(f"{path}: no table '{side}' under '{SECTION}'")
        table = list_table(lines, titles[0][1])
        header = [cell.lower() for cell in table[0]]
        for name in ("ports", "dir", "after"):
            if name not in header:
                raise BudgetError(f"{path}, {side}: no column '{name}' in {header}")
        initial_column = "partition budget" if "partition budget" in header else "budget"
        if initial_column not in header:
            raise BudgetError(f"{path}, {side}: no budget column in {header}")
        for cells in table[1:]:
            if len(cells) != len(header):
                raise BudgetError(f"{path}, {side}: row {cells[0]!r} has {len(cells)} cells, the header {len(header)}")
            cell = dict(zip(header, cells))
            label = cell["ports"]
            initial = picoseconds(cell[initial_column], initial_column, label)
            after = picoseconds(cell["after"], "after", label)
            block = picoseconds(cell["block budget"], "block budget", label)[0] if "block budget" in cell else ""
            rows.append({
                "side": side.split()[0].lower(),
                "ports": " ".join(port_names(label)),
                "label": label,
                "dir": cell["dir"],
                "block_ps": block,
                "initial_ps": initial[0],
                "after_ps": after[0],
                "figures": set(initial) | set(after),
                "note": cell["after"] if len(after) > 1 else "",
            })
    return rows


def read_constraints(path):
    """Functional -max budgets: {port pattern: ps}."""
    text = open(path).read()
    start = text.find('if {$sdc_mode eq "func"}')
    end = text.find("} else {", start)
    if start < 0 or end < 0:
        raise BudgetError(f"{path}: no functional-mode block")
    block = text[start:end]
    sets = {}
    for name, patterns in re.findall(r"^\s*set (\w+) \[get_ports \{?([^\]}]+)\}?\]", block, re.M):
        sets[name] = patterns.split()
    budgets = {}
    for line in block.splitlines():
        if "-max" not in line or not re.search(r"set_(input|output)_delay", line):
            continue
        match = re.search(r"-max (\d+) (?:\$(\w+)|\[get_ports \{?([^\]}]+)\}?\])\s*$", line.strip())
        if not match:
            raise BudgetError(f"{path}: line not understood: {line.strip()}")
        value, variable, literal = match.groups()
        if variable:
            if variable not in sets:
                raise BudgetError(f"{path}: ${variable} is not a port set: {line.strip()}")
            patterns = sets[variable]
        else:
            patterns = literal.split()
        for pattern in patterns:
            budgets[pattern] = int(value)
    if not budgets:
        raise BudgetError(f"{path}: no -max budget found")
    return budgets


def constraint_for(row, budgets, named):
    """The one budget that the constraints apply to every port of a row.

    A wildcard in the document leaves out ports that have a row of their own
    (spine_sec_* and spine_sec_ready)."""
    values = set()
    for name in row["ports"].split():
        matched = [value for pattern, value in budgets.items()
                   if (fnmatch.fnmatch(name, pattern) or fnmatch.fnmatch(pattern, name))
                   and (pattern == name or pattern not in named)]
        if not matched:
            raise BudgetError(f"row {row['label']}: no budget in the constraints for {name}")
        values.update(matched)
    if len(values) != 1:
        raise BudgetError(f"row {row['label']}: the constraints give its ports several budgets {sorted(values)}")
    return values.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--doc", default="doc/budgets.rst")
    parser.add_argument("--constraints", default="constraints/tdma_copy_ports.tcl")
    parser.add_argument("--csv", required=True, help="output file")
    args = parser.parse_args()

    try:
        rows = read_document(args.doc)
        budgets = read_constraints(args.constraints)
        named = {name for row in rows for name in row["ports"].split()}
        problems = []
        for row in rows:
            row["constraint_ps"] = constraint_for(row, budgets, named)
            if row["constraint_ps"] not in row["figures"]:
                problems.append(f"{row['label']}: the constraints hold {row['constraint_ps']} ps, "
                                f"the document gives {sorted(row['figures'])}")
    except (BudgetError, OSError) as error:
        print(f"port budgets: {error}", file=sys.stderr)
        return 1

    if problems:
        for problem in problems:
            print(f"port budgets: {problem}", file=sys.stderr)
        return 1

    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    print(f"port budgets: {len(rows)} rows to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
