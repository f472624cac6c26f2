# A copy of a routed DEF in which the clock port's pin stands one M4 track
# (48 nm) further north, which the pin comparison must find:
#   python def_pin_moved.py IN.def OUT.def
import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()
pattern = re.compile(r"(\n\s*-\s+clk\s+\+\s+NET\s+clk\b[^;]*?\+\s+PLACED\s+\(\s*-?\d+\s+)(-?\d+)")
moved, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + 48), text, count=1)
if count != 1:
    sys.exit("no placed clk pin in %s" % sys.argv[1])
with open(sys.argv[2], "w") as handle:
    handle.write(moved)
print("moved the clk pin 48 nm north")
