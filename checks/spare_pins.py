"""Spare boundary pins of a routed partition.

The requirements (Test, spares and revision B) give each partition four spare
boundary pins, spare_in[1:0] and spare_out[1:0], with spare_out tied low, so
that a metal-only change can take a signal across the partition's edge.
Reads the routed DEF and passes only when all four pins are there, each
spare_in pin reaches no cell, and each spare_out pin is driven through
buffers alone from a tie-low cell.  Anything that it can't read fails.
"""
import argparse
import re
import sys

PINS = ["spare_in[0]", "spare_in[1]", "spare_out[0]", "spare_out[1]"]
OUTPUT_PINS = {"Y", "L", "H", "Q", "QN", "CON", "SN", "GCLK"}
BUFFER = re.compile(r"^(BUFx|HB\dx)")
TIE_LOW = re.compile(r"^TIELOx")
MAX_BUFFERS = 8


def section(text, name, path):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        raise SystemExit(f"FAIL spare-pins: no {name} section in {path}")
    return text[start.end():end.start()], int(start.group(1))


def read(path):
    with open(path) as handle:
        text = handle.read()
    body, count = section(text, "COMPONENTS", path)
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M))
    if len(masters) != count:
        raise SystemExit(f"FAIL spare-pins: read {len(masters)} of {count} components in {path}")
    body, count = section(text, "PINS", path)
    pins = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s", body, re.M))
    if len(pins) != count:
        raise SystemExit(f"FAIL spare-pins: read {len(pins)} of {count} pins in {path}")
    body, count = section(text, "NETS", path)
    nets = {}
    for record in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", record)
        if not match:
            if record.strip():
                raise SystemExit(f"FAIL spare-pins: unparsed net in {path}: {record.strip()[:80]}")
            continue
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    if len(nets) != count:
        raise SystemExit(f"FAIL spare-pins: read {len(nets)} of {count} nets in {path}")
    return masters, pins, nets


def trace(pin, net, cells, masters, nets, net_of):
    """None when the pin's driver is a tie-low cell behind buffers alone."""
    path = []
    while True:
        drivers = [(inst, p) for inst, p in cells if p in OUTPUT_PINS]
        if len(drivers) != 1:
            return f"{pin} has {len(drivers)} drivers on net {net}"
        inst, _ = drivers[0]
        master = masters.get(inst, "")
        path.append(f"{inst} ({master})")
        if TIE_LOW.match(master):
            print(f"{pin}: tied low through {' <- '.join(path)}")
            return None
        if not BUFFER.match(master) or len(path) > MAX_BUFFERS:
            return f"{pin} is not tied low: driven through {' <- '.join(path)}"
        net = net_of.get((inst, "A"))
        if net is None:
            return f"{pin}: buffer {inst} has no input net"
        cells = [(i, q) for i, q in nets[net] if i != "PIN"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    masters, pins, nets = read(args.def_file)

    # net of each instance pin, to follow a buffer back to its input
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN":
                net_of[(inst, pin)] = net

    faults = []
    for pin in PINS:
        if pin not in pins:
            faults.append(f"{pin} is not a pin of the layout")
            continue
        net = next((name for name, members in nets.items() if ("PIN", pin) in members), None)
        cells = [] if net is None else [(inst, p) for inst, p in nets[net] if inst != "PIN"]
        if pin.startswith("spare_in"):
            if cells:
                faults.append(f"{pin} reaches {len(cells)} cell pins, first {cells[0][0]}/{cells[0][1]}")
            continue
        # spare_out: back through buffers to a tie-low cell
        fault = trace(pin, net, cells, masters, nets, net_of)
        if fault:
            faults.append(fault)

    if faults:
        for fault in faults:
            print(f"FAULT {args.name}: {fault}")
        print(f"FAIL spare-pins {args.name}: {len(faults)} of the four spare boundary pins "
              f"{'is' if len(faults) == 1 else 'are'} not free")
        sys.exit(1)
    print(f"PASS spare-pins {args.name}: spare_in[1:0] reach no cell and spare_out[1:0] are tied low")


if __name__ == "__main__":
    main()
