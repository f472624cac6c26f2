#!/bin/sh
# Bench runs that fail on a known fault of the design, kept so that the fault stays in view.
#   tb/known_misses.sh DESIGN_JSON BENCH OUT PLUSARGS CASE...
# BENCH is the program that tb/bench_build.sh built for DESIGN_JSON. Each case file holds the
# run's plusargs on its first line and its expected failure on the second. A case passes while
# its run still ends without BENCH PASS and the first line that names an error is the expected
# one. PLUSARGS are added to every run (+revision=B).
set -eu
design=$1 bench=$2 out=$3 extra=$4
shift 4
mkdir -p "$out/logs"
[ -x "$bench" ] || { echo "FAIL known misses: no bench $bench"; exit 1; }
[ "$#" -gt 0 ] || { echo "FAIL known misses: no case given"; exit 1; }
period=$(jq -r '.clocks[0].period_ns' "$design")

# the design's own assertions would stop a run before its ports show the fault, so each run
# goes on past them and the bench's checks decide
for case in "$@"; do
  name=$(basename "$case" .miss)
  (status=0
   timeout 300 "$bench" $(sed -n 1p "$case") $extra +period_ns=$period +verilator+error+limit+10000 \
     > "$out/logs/$name.log" 2>&1 || status=$?
   echo $status > "$out/logs/$name.status") &
done
wait
failed=0
for case in "$@"; do
  name=$(basename "$case" .miss)
  plusargs=$(sed -n 1p "$case")
  expected=$(sed -n 2p "$case")
  log="$out/logs/$name.log"
  status=$(cat "$out/logs/$name.status")
  first=$(grep -m1 '^ERROR' "$log" || true)
  if [ "$(grep -v "^- " "$log" | tail -1)" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
    echo "FAIL $name ($plusargs $extra): passes, so the miss is gone or no longer reached"
    failed=$((failed + 1))
  elif [ -z "$expected" ] || ! echo "$first" | grep -qF -- "$expected"; then
    echo "FAIL $name ($plusargs $extra): fails otherwise than expected: ${first:-exit $status, no error line}"
    failed=$((failed + 1))
  else
    echo "still failing $name ($plusargs $extra): $first"
  fi
done
[ "$failed" -eq 0 ] && echo "PASS known misses: $# still fail as expected" || { echo "FAIL known misses"; exit 1; }
