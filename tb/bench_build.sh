#!/bin/sh
# The bench of a design built once as a program, for runs outside the sign-off.
#   BENCH_BUILD=COMMAND tb/bench_build.sh DESIGN_JSON OUT CELL_MODELS JOBS
# BENCH_BUILD takes Verilator's options and builds as the sign-off does (--timing, unique X
# initial values), from the design's and the bench's files in DESIGN_JSON, into OUT/obj/bench.
set -eu
design=$1 out=$2 cells=$3 jobs=$4
mkdir -p "$out"
root=$(pwd)
files=""
for pattern in $(jq -r '.files[]' "$design") $(jq -r '.bench.files[]' "$design"); do
  for file in $pattern; do
    [ -f "$file" ] || { echo "FAIL bench build: no file $file"; exit 1; }
    files="$files $root/$file"
  done
done
top=$(jq -r '.bench.top' "$design")
[ -n "${BENCH_BUILD:-}" ] || { echo "FAIL bench build: BENCH_BUILD is not set"; exit 1; }
$BENCH_BUILD --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
  --Mdir "$out/obj" --top-module "$top" -o bench -I"$root/model" -I"$root/tb" \
  "$root/$cells" "$root/models/fakeram7_128x64.v" "$root/models/fakeregfile_128x64.v" $files \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL bench build: $design did not build"; exit 1; }
echo "bench of $design built in $out/obj"
