#!/bin/sh
# Every listed bench run of a design at further seeds, on the RTL, outside CI.
#   BENCH_BUILD=COMMAND tb/seed_sweep.sh DESIGN_JSON FIRST_SEED LAST_SEED JOBS OUT CELL_MODELS
# The bench is built once by BENCH_BUILD, which takes Verilator's options, as the sign-off
# builds it (--timing, unique X initial values), from the design's and the bench's files in
# DESIGN_JSON. Each listed
# plusargs entry, with its own +seed taken out, runs once for every seed from FIRST_SEED to
# LAST_SEED, JOBS at a time, with +period_ns of the first clock added last. A run passes when
# its last line is BENCH PASS and it exits 0 within 120 s. OUT/summary.txt has one line a run:
# the verdict, the plusargs and the first line that names a failure.
set -eu
design=$1 first=$2 last=$3 jobs=$4 out=$5 cells=$6
mkdir -p "$out/logs"
root=$(pwd)
files=""
for pattern in $(jq -r '.files[]' "$design") $(jq -r '.bench.files[]' "$design"); do
  for file in $pattern; do
    [ -f "$file" ] || { echo "FAIL seed sweep: no file $file"; exit 1; }
    files="$files $root/$file"
  done
done
period=$(jq -r '.clocks[0].period_ns' "$design")
top=$(jq -r '.bench.top' "$design")
[ -n "${BENCH_BUILD:-}" ] || { echo "FAIL seed sweep: BENCH_BUILD is not set"; exit 1; }
$BENCH_BUILD --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
  --Mdir "$out/obj" --top-module "$top" -o bench -I"$root/model" -I"$root/tb" \
  "$root/$cells" "$root/models/fakeram7_128x64.v" "$root/models/fakeregfile_128x64.v" $files \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL seed sweep: the bench did not build"; exit 1; }
# listed runs without their seeds
jq -r '.bench.plusargs[]' "$design" | sed 's/ *+seed=[0-9]*//' | sort -u > "$out/runs.txt"
: > "$out/jobs.txt"
while read -r run; do
  seed=$first
  while [ "$seed" -le "$last" ]; do
    echo "$run +seed=$seed" >> "$out/jobs.txt"
    seed=$((seed + 1))
  done
done < "$out/runs.txt"
# one run: its log is named after its plusargs
cat > "$out/one.sh" <<'RUN'
#!/bin/sh
out=$1; shift
name=$(echo "$*" | tr -d '+' | tr ' =' ',=')
log="$out/logs/$name.log"
status=0
timeout 120 "$out/obj/bench" "$@" > "$log" 2>&1 || status=$?
if [ "$status" -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  echo "PASS $*"
else
  echo "FAIL $* (exit $status): $(grep -m1 -E '^ERROR|%Error|Assertion failed|BENCH FAIL' "$log" | cut -c1-200)"
fi
RUN
chmod +x "$out/one.sh"
while read -r run; do
  echo "$run +period_ns=$period"
done < "$out/jobs.txt" | xargs -P "$jobs" -I{} sh -c "$out/one.sh $out {}" > "$out/summary.txt"
total=$(wc -l < "$out/summary.txt")
failed=$(grep -c '^FAIL' "$out/summary.txt" || true)
expected=$(wc -l < "$out/jobs.txt")
if [ "$total" -ne "$expected" ]; then
  echo "FAIL seed sweep: $total verdicts for $expected runs"; exit 1
fi
echo "seed sweep: $total runs, $failed failed (seeds $first to $last of $(wc -l < "$out/runs.txt") listed runs)"
[ "$failed" -eq 0 ] && echo "PASS seed sweep" || { grep '^FAIL' "$out/summary.txt" | head -20; echo "FAIL seed sweep"; exit 1; }
