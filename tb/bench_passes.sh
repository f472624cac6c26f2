#!/bin/sh
# Bench runs outside the listed runs that must pass.
#   tb/bench_passes.sh DESIGN_JSON BENCH OUT PLUSARGS RUN...
# BENCH is the program that tb/bench_build.sh built for DESIGN_JSON. Each RUN is a plusargs
# string, or a known-miss case file whose first line holds them. PLUSARGS are added to every
# run. A run passes when its last line is BENCH PASS and it exits 0 within 300 s. The runs go
# side by side, one a core.
set -eu
design=$1 bench=$2 out=$3 extra=$4
shift 4
mkdir -p "$out/logs"
[ -x "$bench" ] || { echo "FAIL bench runs: no bench $bench"; exit 1; }
[ "$#" -gt 0 ] || { echo "FAIL bench runs: no run given"; exit 1; }
period=$(jq -r '.clocks[0].period_ns' "$design")
index=0
for run in "$@"; do
  index=$((index + 1))
  [ -f "$run" ] && plusargs=$(sed -n 1p "$run") || plusargs=$run
  echo "$plusargs" > "$out/logs/$index.plusargs"
  (status=0
   timeout 300 "$bench" $plusargs $extra +period_ns=$period > "$out/logs/$index.log" 2>&1 || status=$?
   echo $status > "$out/logs/$index.status") &
done
wait
failed=0
index=0
for run in "$@"; do
  index=$((index + 1))
  plusargs=$(cat "$out/logs/$index.plusargs")
  log="$out/logs/$index.log"
  status=$(cat "$out/logs/$index.status")
  if [ "$status" -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "passes ($plusargs $extra)"
  else
    echo "FAIL ($plusargs $extra), exit $status: $(grep -m1 -E '^ERROR|%Error|Assertion failed|BENCH FAIL' "$log" | cut -c1-200)"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] && echo "PASS bench runs: $# of $#" || { echo "FAIL bench runs: $failed of $# failed"; exit 1; }
