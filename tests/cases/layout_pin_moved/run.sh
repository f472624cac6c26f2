#!/bin/sh
# The gain's placed DEF with gain_k[0] moved from the north edge to the south
# edge must fail the floorplan check on that pin.
set -u
build=${1:-build}
placed=$build/gain/3_place.def
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -E '/^    - gain_k\[0\] \+ NET/,/\+ (PLACED|FIXED)/ s/\+ (PLACED|FIXED) \( (-?[0-9]+) -?[0-9]+ \)/+ \1 ( \2 42 )/' \
  "$placed" > "$work/moved.def"
if cmp -s "$placed" "$work/moved.def"; then
  echo "FAIL: gain_k[0] was not moved"
  exit 1
fi

tclsh flow/check_floorplan.tcl gain "$build/gain/1_floorplan.def" "$work/moved.def" > "$work/report.txt"
status=$?
cat "$work/report.txt"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed a pin on the wrong edge"
  exit 1
fi
if ! grep -q '^FAIL pin_sides .*gain_k\[0\] on the south edge' "$work/report.txt"; then
  echo "FAIL: the check did not name gain_k[0] on the south edge"
  exit 1
fi
echo "PASS: the moved pin was caught"
