#!/bin/bash
# Four-state run of the cluster bench, on the RTL or on netlists
# usage: run_xprop.sh OUT_DIR [PARTITION_NETLIST [TOP_NETLIST]]
set -euo pipefail

out=$1
netlist=${2:-}
top_netlist=${3:-}
: "${SIM:?SIM must give the simulator command}"

mkdir -p "$out"
files=$out/files.f

# File list
{
  if [ -n "$top_netlist" ]; then
    echo "$top_netlist"
  else
    cat tests/xprop/spine.f
  fi
  if [ -n "$netlist" ]; then
    echo "$netlist"
    cat "${CELLS:?CELLS must list the cell models}"
  else
    cat tests/xprop/copy.f
    echo sim/models/ICGx1_ASAP7_75t_R.v
  fi
  cat tests/xprop/macros.f
  echo tests/xprop/tdma_xprop_tb.sv
} > "$files"

# A swap (FILE=COPY) runs the bench on a changed copy of one file
for swap in ${XPROP_SWAP:-}; do
  grep -qx "${swap%%=*}" "$files" || { echo "xprop: ${swap%%=*} is not in the file list" >&2; exit 1; }
  sed -i "s#^${swap%%=*}\$#${swap#*=}#" "$files"
done

while read -r file; do
  [ -s "$file" ] || { echo "xprop: missing input $file" >&2; exit 1; }
done < "$files"

# Run and verdict
flags=()
[ -n "$netlist" ] && flags=(${SIM_NETLIST_FLAGS:-})
status=0
$SIM "${flags[@]}" -f "$files" --top tdma_xprop_tb > "$out/sim.log" 2>&1 || status=$?

if [ $status -ne 0 ] || ! grep -q "^XPROP PASS" "$out/sim.log"; then
  grep -m 20 -E "ERROR|error" "$out/sim.log" || tail -20 "$out/sim.log"
  echo "xprop: FAIL (exit $status), log in $out/sim.log" >&2
  exit 1
fi
grep "^XPROP PASS" "$out/sim.log"
