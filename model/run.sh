#!/bin/sh
# usage: run.sh MODEL.m NAME EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the error message that a probe must end with.
set -u
model=$1
name=$2
expect=$3
shift 3
out=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-290}

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found (install the rumur package)" >&2
  exit 2
fi
mkdir -p "$out"

# constants
cp "$model" "$out/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^ *$key *:" "$out/$name.m"; then
    echo "model $name: no constant $key in $model" >&2
    exit 2
  fi
  sed -i "s/^\( *$key *:\)[^;]*;/\1 $value;/" "$out/$name.m"
done

rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$out/$name.c" "$out/$name.m" || exit 2
cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" || exit 2

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$out/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, timed out after $limit s" >&2
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log" && [ "${states:-0}" -gt 0 ]; then
    echo "model $name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "model $name: FAIL (status $status), see $out/$name.log" >&2
  grep -A 2 "error trace for the error" "$out/$name.log" | tail -n 1 >&2
  exit 1
fi
if [ "$status" -ne 0 ] && grep -A 2 "error trace for the error" "$out/$name.log" | grep -qF "$expect"; then
  echo "model $name: probe fails as it must ($expect), $states states, $seconds s"
  exit 0
fi
echo "model $name: FAIL, probe did not end with \"$expect\" (status $status), see $out/$name.log" >&2
exit 1
