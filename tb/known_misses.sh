#!/bin/sh
# Bench runs that fail on a known fault of the design, kept so that the fault stays in view.
#   BENCH_BUILD=COMMAND tb/known_misses.sh DESIGN_JSON OUT CELL_MODELS PLUSARGS CASE...
# Each case file holds the run's plusargs on its first line and its expected failure on the
# second. A case passes while its run still ends without BENCH PASS and the first line that names
# an error is the expected one. PLUSARGS are added to every run (+revision=B).
set -eu
design=$1 out=$2 cells=$3 extra=$4
shift 4
mkdir -p "$out/logs"
root=$(pwd)
files=""
for pattern in $(jq -r '.files[]' "$design") $(jq -r '.bench.files[]' "$design"); do
  for file in $pattern; do
    [ -f "$file" ] || { echo "FAIL known misses: no file $file"; exit 1; }
    files="$files $root/$file"
  done
done
[ "$#" -gt 0 ] || { echo "FAIL known misses: no case given"; exit 1; }
period=$(jq -r '.clocks[0].period_ns' "$design")
top=$(jq -r '.bench.top' "$design")
[ -n "${BENCH_BUILD:-}" ] || { echo "FAIL known misses: BENCH_BUILD is not set"; exit 1; }
$BENCH_BUILD --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 3 \
  --Mdir "$out/obj" --top-module "$top" -o bench -I"$root/model" -I"$root/tb" \
  "$root/$cells" "$root/models/fakeram7_128x64.v" "$root/models/fakeregfile_128x64.v" $files \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL known misses: the bench did not build"; exit 1; }

# the design's own assertions would stop a run before its ports show the fault, so each run
# goes on past them and the bench's checks decide
failed=0
for case in "$@"; do
  name=$(basename "$case" .miss)
  plusargs=$(sed -n 1p "$case")
  expected=$(sed -n 2p "$case")
  log="$out/logs/$name.log"
  status=0
  timeout 300 "$out/obj/bench" $plusargs $extra +period_ns=$period +verilator+error+limit+10000 \
    > "$log" 2>&1 || status=$?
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
