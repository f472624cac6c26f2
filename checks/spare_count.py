import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# spare cells of flow/spares.tcl: clusters spare_N_K and the floor group
# spare_floor_N_K, each with its own tie spare_..._tie
SPARE = re.compile(r"^spare_(floor_)?\d+_\d+$")
LIMITS = {"floor": {"gates": 25, "flops": 0}, "status": {"gates": 10, "flops": 1}, "clear": {"gates": 12, "flops": 2}}


def fail(message):
    print("FAIL spare-count: " + message)
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    text = re.sub(r"//.*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not module:
        fail("%s holds no module" % path)
    ports = set()
    for direction, body in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
        ports |= {name.strip() for name in body.split(",")}
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.strip().lstrip("\\")] = (master, pins)
    if not cells:
        fail("%s holds no cells" % path)
    return cells, ports


def nets_of(cells):
    nets = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    return nets


def tie_nets(cells):
    return {pins[pin] for master, pins in cells.values() if master.startswith(("TIELO", "TIEHI"))
            for pin in ("L", "H") if pin in pins}


def used_spares(cells, ports):
    nets = nets_of(cells)
    ties = tie_nets(cells)
    used = {}
    for name, (master, pins) in cells.items():
        if not SPARE.match(name):
            continue
        wired = False
        for pin, net in pins.items():
            if pin in OUTPUTS:
                others = [entry for entry in nets.get(net, []) if entry[0] != name]
                wired |= bool(others) or net.split("[")[0] in ports or net in ports
            elif pin != "CLK" and net not in ties:
                wired = True
        if wired:
            used[name] = master
    return used


def kind(master):
    return "flops" if master.startswith(("SDF", "DFF")) else "gates"


# spares of the gain outside the floor group count to the status bit when
# all that they drive leads to spare_out[0]
def serves_port(name, cells, nets, used, port):
    master, pins = cells[name]
    seen = set()
    todo = [pins[pin] for pin in pins if pin in OUTPUTS]
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for other, pin in nets.get(net, []):
            if other == name or pin in OUTPUTS:
                continue
            if other not in used:
                return False
            todo += [net for pin, net in cells[other][1].items() if pin in OUTPUTS]
    return port in seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gain", nargs=2, metavar=("A", "B"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("A", "B"), required=True)
    parser.add_argument("--clear", metavar="C", help="the top of revision C, counted against the top of revision B")
    args = parser.parse_args()

    items = [item for item in LIMITS if item != "clear" or args.clear]
    counts = {item: {"gates": 0, "flops": 0} for item in items}
    rows = []
    for level, (before, after) in (("gain", args.gain), ("top", args.top)):
        cells_a, ports_a = read_netlist(before)
        cells_b, ports_b = read_netlist(after)
        spares_a = {name for name in cells_a if SPARE.match(name)}
        spares_b = {name for name in cells_b if SPARE.match(name)}
        if not spares_a:
            fail("%s holds no spare cells" % before)
        if spares_a != spares_b:
            fail("the spare cells of %s and %s differ: %s" % (before, after, sorted(spares_a ^ spares_b)[:5]))
        already = used_spares(cells_a, ports_a)
        if already:
            fail("%s already uses spares: %s" % (before, ", ".join(sorted(already))))
        used = used_spares(cells_b, ports_b)
        nets = nets_of(cells_b)
        for name in sorted(used):
            master = used[name]
            if cells_a[name][0] != master:
                fail("%s is a %s in %s and a %s in %s" % (name, cells_a[name][0], before, master, after))
            if level == "top":
                item = "status"
            elif name.startswith("spare_floor_"):
                item = "floor"
            elif serves_port(name, cells_b, nets, used, "spare_out[0]"):
                item = "status"
            else:
                fail("%s of the gain is outside the floor group and drives more than spare_out[0]" % name)
            counts[item][kind(master)] += 1
            rows.append((item, level, name, master))

    # revision C keeps every spare that revision B took, on the same master,
    # and counts the ones it takes besides
    if args.clear:
        cells_b, ports_b = read_netlist(args.top[1])
        cells_c, ports_c = read_netlist(args.clear)
        spares_b = {name for name in cells_b if SPARE.match(name)}
        spares_c = {name for name in cells_c if SPARE.match(name)}
        if spares_b != spares_c:
            fail("the spare cells of %s and %s differ: %s" % (args.top[1], args.clear, sorted(spares_b ^ spares_c)[:5]))
        used_b = used_spares(cells_b, ports_b)
        used_c = used_spares(cells_c, ports_c)
        dropped = sorted(set(used_b) - set(used_c))
        if dropped:
            fail("%s no longer uses the spares of revision B: %s" % (args.clear, ", ".join(dropped)))
        for name in sorted(set(used_c) - set(used_b)):
            master = used_c[name]
            if cells_b[name][0] != master:
                fail("%s is a %s in %s and a %s in %s" % (name, cells_b[name][0], args.top[1], master, args.clear))
            counts["clear"][kind(master)] += 1
            rows.append(("clear", "top", name, master))
        if not counts["clear"]["gates"] and not counts["clear"]["flops"]:
            fail("no spare cell is used in revision C")

    for item, level, name, master in rows:
        print("%-7s %-5s %-20s %s" % (item, level, name, master))
    failed = []
    for item in items:
        limit = LIMITS[item]
        figures = counts[item]
        print("%s: %d gates of %d, %d flops of %d" % (
            item, figures["gates"], limit["gates"], figures["flops"], limit["flops"]))
        for what in ("gates", "flops"):
            if figures[what] > limit[what]:
                failed.append("%s uses %d %s, over %d" % (item, figures[what], what, limit[what]))
    if not rows:
        fail("no spare cell is used in revision B")
    if failed:
        fail("; ".join(failed))
    clear = ", clear %d gates and %d flops" % (counts["clear"]["gates"], counts["clear"]["flops"]) if args.clear else ""
    print("PASS spare-count: floor %d gates, status bit %d flop and %d gates%s" % (
        counts["floor"]["gates"], counts["status"]["flops"], counts["status"]["gates"], clear))


if __name__ == "__main__":
    main()
