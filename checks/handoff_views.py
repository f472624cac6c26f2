import argparse
import os
import re
import sys

import klayout.db as db

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def view_files(level):
    names = [level + suffix for suffix in (".gds", ".lef", ".v")]
    names += ["%s_%s.lib" % (level, corner) for corner in CORNERS]
    names += ["%s_%s.spef" % (level, corner) for corner in CORNERS]
    names += ["%s_%s.sdc" % (level, mode) for mode in MODES]
    return names


def microns(value, units):
    return int(round(float(value) * units))


def read_lef(path, units):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (microns(words[1], units), microns(words[3], units))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and not in_obs:
                box = tuple(microns(value, units) for value in words[1:5])
                pin["shapes"].add((layer,) + box)
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
    return size, pins


def transform(box, origin, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        x, y = {
            "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
        }[orientation]
        turned.append((x + origin[0], y + origin[1]))
    (ax, ay), (bx, by) = turned
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def read_def(path):
    units = None
    die = None
    pins = {}
    in_pins = False
    text = []
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text.append(line)
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        boxes = []
        position = 0
        while position < len(words):
            word = words[position]
            if word == "DIRECTION":
                pin["direction"] = words[position + 1]
            elif word == "USE":
                pin["use"] = words[position + 1]
            elif word == "PORT":
                boxes = []
            elif word == "LAYER":
                numbers = [int(value) for value in words[position + 3:position + 9] if re.match(r"-?\d+$", value)]
                boxes.append((words[position + 1], tuple(numbers[:4])))
                position += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[position + 2]), int(words[position + 3]))
                orientation = words[position + 5]
                if orientation not in ORIENTATIONS:
                    raise SystemExit("FAIL handoff views: pin %s has orientation %s" % (words[1], orientation))
                for layer, box in boxes:
                    pin["shapes"].add((layer,) + transform(box, origin, orientation))
                position += 5
            position += 1
        pins[words[1]] = pin
    return units, die, pins


def netlist_ports(path, level):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(level), text, re.S | re.M)
    if not match:
        return None
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def gds_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    children = set()
    if len(tops) == 1:
        for index in tops[0].each_child_cell():
            children.add(layout.cell(index).name)
    return [top.name for top in tops], children, layout.dbu


def write_wrapper(path, level, pins):
    buses = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = ["module view_wrapper (%s);" % ", ".join(sorted(buses))]
    for base, entry in sorted(buses.items()):
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(entry["direction"], "inout")
        width = " [%d:%d]" % (max(entry["bits"]), min(entry["bits"])) if entry["bits"] else ""
        lines.append("  %s%s %s;" % (direction, width, base))
    connections = ", ".join(".%s(%s)" % (base, base) for base in sorted(buses))
    lines.append("  %s u_view (%s);" % (level, connections))
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of the level's views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--partitions", nargs="*", default=[], help="cells that the top's GDS must hold")
    parser.add_argument("--wrapper", required=True, help="Verilog of one instance of the level, for the timing step")
    args = parser.parse_args()
    level = args.level
    faults = []

    # every file present
    for name in view_files(level):
        path = os.path.join(args.views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append("%s is missing or empty" % name)
    if faults:
        for fault in faults:
            print("fault: " + fault)
        print("FAIL handoff views %s: %d faults" % (level, len(faults)))
        return 1

    # abstract against the routed layout
    units, die, def_pins = read_def(args.def_file)
    if units is None or die is None:
        print("FAIL handoff views %s: %s has no units or die area" % (level, args.def_file))
        return 1
    size, lef_pins = read_lef(os.path.join(args.views, level + ".lef"), units)
    outline = (die[2] - die[0], die[3] - die[1])
    print("%s: outline %.3f x %.3f um, %d pins in the DEF, %d in the LEF" % (
        level, outline[0] / units, outline[1] / units, len(def_pins), len(lef_pins)))
    if size != outline:
        faults.append("LEF size %s differs from the DEF die %s" % (size, outline))
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append("pin %s of the DEF is not in the LEF" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append("pin %s of the LEF is not in the DEF" % name)

    # power pins keep only the shapes that reach the outline in the abstract,
    # so theirs must lie among the DEF's; signal pins must match exactly
    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            faults.append("pin %s is %s %s in the LEF and %s %s in the DEF" % (
                name, ours["direction"], ours["use"], theirs["direction"], theirs["use"]))
        if ours["use"] in ("POWER", "GROUND"):
            stray = ours["shapes"] - theirs["shapes"]
            if stray or not ours["shapes"]:
                faults.append("pin %s has %d LEF shapes of %d outside the DEF's" % (
                    name, len(stray), len(ours["shapes"])))
        elif ours["shapes"] != theirs["shapes"]:
            faults.append("pin %s has shapes %s in the LEF and %s in the DEF" % (
                name, sorted(ours["shapes"]), sorted(theirs["shapes"])))
        shapes += len(ours["shapes"])
    print("%s: %d pin shapes compared" % (level, shapes))

    # netlist ports against the abstract's signal pins
    ports = netlist_ports(os.path.join(args.views, level + ".v"), level)
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if ports is None:
        faults.append("the netlist has no module %s" % level)
    else:
        print("%s: %d netlist port bits, %d LEF signal pins" % (level, len(ports), len(signals)))
        for name in sorted(set(ports) - set(signals)):
            faults.append("netlist port %s is not a LEF pin" % name)
        for name in sorted(set(signals) - set(ports)):
            faults.append("LEF pin %s is not a netlist port" % name)
        for name in sorted(set(ports) & set(signals)):
            if ports[name] != signals[name]:
                faults.append("port %s is %s in the netlist and %s in the LEF" % (name, ports[name], signals[name]))

    # layout
    tops, children, dbu = gds_top(os.path.join(args.views, level + ".gds"))
    print("%s: GDS top cells %s, %d child cells, dbu %g um" % (level, " ".join(tops), len(children), dbu))
    if tops != [level]:
        faults.append("the GDS has top cells %s, not %s alone" % (tops, level))
    for partition in args.partitions:
        if partition not in children:
            faults.append("the GDS top cell holds no %s" % partition)

    write_wrapper(args.wrapper, level, lef_pins)
    for fault in faults:
        print("fault: " + fault)
    if faults:
        print("FAIL handoff views %s: %d faults" % (level, len(faults)))
        return 1
    print("PASS handoff views %s: %d files, outline, %d pins, ports and GDS top cell" % (
        level, len(view_files(level)), len(lef_pins)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
