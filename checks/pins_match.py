"""Signal pins of a layout against those of the layout it must drop in for.

Reads the PINS section of two DEF files and passes only when every signal
pin has the same layer, shape, place and orientation in both, and neither
has a signal pin that the other lacks.  Power and ground pins are left out.
"""
import argparse
import re
import sys

RECORD = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", re.S)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def signal_pins(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END PINS", text, re.M)
    if not start or not end:
        raise SystemExit(f"FAIL pins: no PINS section in {path}")
    pins = {}
    records = text[start.end():end.start()].split(";")
    count = 0
    for record in records:
        if not record.strip():
            continue
        match = RECORD.match(record)
        if not match:
            raise SystemExit(f"FAIL pins: unparsed record in {path}: {record.strip()[:80]}")
        count += 1
        name, rest = match.group(1), match.group(3)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", rest):
            continue
        shapes = tuple(LAYER.findall(rest))
        places = PLACE.findall(rest)
        if not shapes or len(places) != 1:
            raise SystemExit(f"FAIL pins: pin {name} of {path} has {len(shapes)} shapes and {len(places)} places")
        status, x, y, orient = places[0]
        pins[name] = (shapes, int(x), int(y), orient)
    if count != int(start.group(1)):
        raise SystemExit(f"FAIL pins: {path} declares {start.group(1)} pins and holds {count}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the layout to drop in for")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout checked")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    reference = signal_pins(args.reference)
    layout = signal_pins(args.layout)
    faults = []
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            faults.append(f"pin {name} is missing")
        elif name not in reference:
            faults.append(f"pin {name} is not in the reference")
        elif reference[name] != layout[name]:
            shapes, x, y, orient = layout[name]
            ref_shapes, ref_x, ref_y, ref_orient = reference[name]
            faults.append(f"pin {name} at ({x} {y}) on {shapes[0][0]} against ({ref_x} {ref_y}) on {ref_shapes[0][0]}")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"FAIL pins of {args.name}: {len(faults)} of {len(reference)} signal pins differ from the reference")
        return 1
    print(f"PASS pins of {args.name}: {len(reference)} signal pins as in the reference, layer, shape and place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
