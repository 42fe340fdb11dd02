#!/usr/bin/env python3
"""Gather the hand-off views and hold each one to the sign-off record of its run."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

OUTLINE_TOLERANCE_UM = 0.001


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    return os.path.relpath(os.path.abspath(path))


def pairs(values, option):
    result = []
    for value in values:
        if "=" not in value:
            sys.exit(f"handoff views: {option} {value!r} is not NAME=VALUE")
        result.append(tuple(value.split("=", 1)))
    return result


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


def log_reason(path, lines=4):
    """The last errors in a log, or its last lines where it names none."""
    if not os.path.exists(path):
        return f"no log {relative(path)}"
    text = [line.strip() for line in open(path, errors="replace").read().splitlines() if line.strip()]
    errors = [line for line in text if "error" in line.lower() or "***" in line]
    return f"{relative(path)}: " + " | ".join((errors or text)[-lines:])


class Records:
    """The sign-off runs: for each, its folder, verdict and recorded input hashes."""

    def __init__(self, folders):
        self.runs = {}
        for level, folder in folders:
            report = os.path.join(folder, "report.json")
            if not os.path.exists(report):
                self.runs[level] = {"folder": folder, "error": f"no sign-off report {relative(report)}"}
                continue
            data = json.load(open(report))
            self.runs[level] = {
                "folder": folder,
                "verdict": data.get("verdict", "?"),
                "version": data.get("version", "?"),
                "stamp": stamp(report),
                "inputs": data.get("inputs", {}),
            }

    def describe(self, level):
        run = self.runs[level]
        if "error" in run:
            return f"sign-off {level}: {run['error']}"
        return f"sign-off {level} ({relative(run['folder'])}, SIGNOFF {run['verdict']}, {run['stamp']})"

    def recorded(self, path):
        """{level: hash} of every run that read this file."""
        key = relative(path)
        return {level: run["inputs"][key] for level, run in self.runs.items() if key in run.get("inputs", {})}

    def run_of(self, path):
        """The sign-off run whose folder holds this file, if any."""
        full = os.path.abspath(path)
        for level, run in self.runs.items():
            if full.startswith(os.path.abspath(run["folder"]) + os.sep):
                return level
        return None


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.rstrip()


def committed(path, head):
    """'commit X' for a clean tracked file, or why it is not one."""
    key = relative(path)
    if git("ls-files", "--", key) == "":
        return None
    if git("status", "--porcelain", "--", key):
        return f"commit {head} with changes in the work tree"
    return f"commit {head}"


def outline(spec):
    """(width, height) in um of a LEF macro, a DEF die or a GDS cell."""
    path, _, cell = spec.partition(":")
    if path.endswith(".lef"):
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M)
        if not match:
            raise ValueError(f"{relative(path)}: no SIZE")
        return float(match.group(1)), float(match.group(2))
    if path.endswith(".def"):
        with open(path) as stream:
            head = stream.read(1 << 20)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
        if not units or not die:
            raise ValueError(f"{relative(path)}: no UNITS or DIEAREA in its head")
        x0, y0, x1, y1 = (int(value) for value in die.groups())
        return (x1 - x0) / int(units.group(1)), (y1 - y0) / int(units.group(1))
    if path.endswith(".gds"):
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(path)
        found = layout.cell(cell) if cell else layout.top_cell()
        if found is None or found.is_empty():
            raise ValueError(f"{relative(path)}: no cell {cell} with shapes")
        box = found.dbbox()
        return box.width(), box.height()
    raise ValueError(f"{path}: not a LEF, DEF or GDS file")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("--view", action="append", default=[], help="DEST=SOURCE, copied into the views")
    parser.add_argument("--record", action="append", default=[],
                        help="DEST=PATH: the view must hash as the sign-off runs recorded PATH")
    parser.add_argument("--signed", action="append", default=[],
                        help="FILE or FILE=PATH: FILE must hash as the sign-off runs recorded PATH")
    parser.add_argument("--outline", action="append", default=[],
                        help="LABEL=FILE[:CELL]: partition outlines that must agree")
    parser.add_argument("--log", action="append", default=[],
                        help="SOURCE=LOG: the log that tells why a source under SOURCE is missing")
    parser.add_argument("--origin", action="append", default=[],
                        help="SOURCE=TEXT: what made the sources under SOURCE, for the manifest")
    parser.add_argument("--gap", action="append", default=[], help="DEST=REASON: a view that is not made")
    args = parser.parse_args()

    records = Records(pairs(args.signoff, "--signoff"))
    views = pairs(args.view, "--view")
    logs = pairs(args.log, "--log")
    gaps = pairs(args.gap, "--gap")
    origins = pairs(args.origin, "--origin")
    try:
        head = git("rev-parse", "--short", "HEAD")
    except RuntimeError as error:
        sys.exit(f"handoff views: {error}")

    failures = []
    missing = []
    rows = []
    hashes = {}

    for level, run in records.runs.items():
        if "error" in run:
            failures.append(f"{level}: {run['error']}")

    # Inputs that the views derive from, held to the sign-off record
    signed = []
    for value in args.signed:
        path, _, key = value.partition("=")
        signed.append((path, key or path))
    for path, key in dict.fromkeys((relative(path), relative(key)) for path, key in signed):
        recorded = records.recorded(key)
        if not recorded:
            failures.append(f"{relative(path)}: no sign-off run recorded {relative(key)}")
        elif not os.path.exists(path):
            failures.append(f"{relative(path)}: not found")
        else:
            digest = sha256(path)
            for level, value in recorded.items():
                if digest != value:
                    failures.append(f"{relative(path)} is not the {relative(key)} that {records.describe(level)} read "
                                    f"({digest[:12]} against {value[:12]})")

    # A file read by both runs must be the same in both
    shared = {}
    for level, run in records.runs.items():
        for key, value in run.get("inputs", {}).items():
            shared.setdefault(key, {})[level] = value
    for key, levels in shared.items():
        if len(set(levels.values())) > 1:
            failures.append(f"{key}: the sign-off runs read different files ("
                            + ", ".join(f"{level} {value[:12]}" for level, value in levels.items()) + ")")

    # Copy each view
    record_of = dict(pairs(args.record, "--record"))
    for dest, source in views:
        target = os.path.join(args.out, dest)
        if not os.path.exists(source):
            reason = f"{relative(source)} not found"
            for prefix, log in logs:
                if os.path.abspath(source).startswith(os.path.abspath(prefix)):
                    reason += f"; {log_reason(log)}"
                    break
            missing.append((dest, reason))
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
        digest = sha256(target)
        checks = []
        for key in [source] + ([record_of[dest]] if dest in record_of else []):
            for level, value in records.recorded(key).items():
                if digest == value:
                    checks.append(f"as read by sign-off {level}")
                else:
                    checks.append(f"NOT the file that sign-off {level} read as {relative(key)}")
                    failures.append(f"{dest}: not the file that {records.describe(level)} read as {relative(key)} "
                                    f"({digest[:12]} against {value[:12]})")
        twins = [other for other, value in hashes.items() if value == digest]
        if twins:
            checks.append(f"identical to {twins[0]}")
        hashes[dest] = digest

        level = records.run_of(source)
        made = [text for prefix, text in origins if os.path.abspath(source).startswith(os.path.abspath(prefix))]
        if level:
            run = records.describe(level)
        elif made:
            run = f"{made[0]}, written {stamp(source)}"
        else:
            run = committed(source, head) or f"{relative(source)}, written {stamp(source)}"
        rows.append([dest, str(os.path.getsize(target)), digest, relative(source), run, "; ".join(checks) or "-"])

    # One partition outline in every view of it
    sizes = []
    for label, spec in pairs(args.outline, "--outline"):
        try:
            sizes.append((label, spec, outline(spec)))
        except (OSError, ValueError) as error:
            failures.append(f"outline {label}: {error}")
    for label, spec, size in sizes[1:]:
        first = sizes[0]
        if any(abs(a - b) > OUTLINE_TOLERANCE_UM for a, b in zip(size, first[2])):
            failures.append(f"outline {label} {size[0]:.3f} x {size[1]:.3f} um ({relative(spec)}) differs from "
                            f"{first[0]} {first[2][0]:.3f} x {first[2][1]:.3f} um ({relative(first[1])})")

    # Manifest, gaps and provenance
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "MANIFEST.tsv"), "w") as out:
        out.write("\t".join(["view", "bytes", "sha256", "source", "run", "check"]) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    with open(os.path.join(args.out, "MISSING.txt"), "w") as out:
        for dest, reason in missing:
            out.write(f"missing\t{dest}\t{reason}\n")
        for dest, reason in gaps:
            out.write(f"not made\t{dest}\t{reason}\n")
    with open(os.path.join(args.out, "PROVENANCE.txt"), "w") as out:
        out.write(f"commit {git('rev-parse', 'HEAD')}\n")
        changed = git("status", "--porcelain", "--untracked-files=no")
        out.write("work tree changes:\n" + (changed or "none") + "\n")
        for level in records.runs:
            out.write(records.describe(level) + "\n")
        out.write("checks that failed:\n" + ("\n".join(failures) if failures else "none") + "\n")

    print(f"handoff views: {len(rows)} views in {args.out}, {len(missing)} missing, {len(gaps)} not made")
    for dest, reason in missing:
        print(f"MISSING   {dest}: {reason}")
    for dest, reason in gaps:
        print(f"NOT MADE  {dest}: {reason}")
    for failure in failures:
        print(f"FAIL      {failure}")
    return 1 if missing or failures else 0


if __name__ == "__main__":
    sys.exit(main())
