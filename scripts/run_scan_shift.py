#!/usr/bin/env python3
# Scan shift run of a stitched partition or cluster netlist
import argparse
import os
import re
import shlex
import subprocess
import sys

FLOP_CELL = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_\w+$")
MODULE = re.compile(r"^\s*module\s+([\w$]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(text):
    sys.exit("scan-shift: " + text)


def count_registers(netlists, top):
    flops = {}
    scan = {}
    children = {}
    module = None
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    flops[module] = 0
                    scan[module] = 0
                    children[module] = []
                    continue
                match = INSTANCE.match(line)
                if not match or module is None or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                cell = match.group(1)
                if FLOP_CELL.match(cell):
                    flops[module] += 1
                    scan[module] += cell.startswith("SDF")
                else:
                    children[module].append(cell)

    if top not in flops:
        fail("module %s is not in %s" % (top, " ".join(netlists)))

    def total(name, table):
        return table[name] + sum(total(child, table) for child in children[name] if child in table)

    return total(top, flops), total(top, scan)


def read_chain_list(path):
    lengths = {}
    with open(path) as chains:
        for number, line in enumerate(chains, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                fail("%s:%d: expected 'chain length', got '%s'" % (path, number, line))
            lengths[int(fields[0])] = int(fields[1])
    return lengths


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True, choices=["tdma_copy", "tdma_cluster"])
parser.add_argument("--cells", required=True, help="file list of the cell models")
parser.add_argument("--chains", help="chain list, one 'chain length' a line")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

simulator = shlex.split(os.environ.get("SIM", ""))
if not simulator:
    fail("SIM must give the simulator command")
for path in args.netlists + [args.cells] + ([args.chains] if args.chains else []):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing input " + path)

registers, scan_registers = count_registers(args.netlists, args.top)
print("%s: %d registers, %d of them scan flops" % (args.top, registers, scan_registers))
if registers == 0:
    fail("no registers found under " + args.top)

plusargs = ["+max_length=%d" % registers, "+scan_flops=%d" % registers]
if args.chains:
    lengths = read_chain_list(args.chains)
    chain_count = 20 if args.top == "tdma_cluster" else 4
    if sorted(lengths) != list(range(chain_count)):
        fail("%s lists chains %s, not 0 to %d" % (args.chains, sorted(lengths), chain_count - 1))
    plusargs += ["+length%d=%d" % item for item in sorted(lengths.items())]

os.makedirs(args.out, exist_ok=True)
files = os.path.join(args.out, "files.f")
with open(files, "w") as listing:
    listing.write("\n".join(args.netlists) + "\n")
    listing.write(open("tests/scan/macros.f").read())
    listing.write(open(args.cells).read())
    listing.write("tests/scan/tdma_scan_tb.sv\n")

defines = ["+define+SCAN_CLUSTER"] if args.top == "tdma_cluster" else []
command = simulator + shlex.split(os.environ.get("SIM_NETLIST_FLAGS", "")) + defines \
    + ["-f", files, "--top", "tdma_scan_tb"] + plusargs
log_path = os.path.join(args.out, "sim.log")
with open(log_path, "w") as log:
    status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)

log_text = open(log_path).read()
passed = [line for line in log_text.splitlines() if line.startswith("SCAN PASS")]
print("\n".join(line for line in log_text.splitlines() if line.startswith("chain ")))
if status != 0 or not passed:
    errors = [line for line in log_text.splitlines() if "ERROR" in line or "error" in line]
    print("\n".join(errors[:30]))
    fail("FAIL (exit %d), log in %s" % (status, log_path))
print(passed[0])
