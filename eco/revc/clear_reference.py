#!/usr/bin/env python3
"""Revision C's reference netlist for the sign-off's equivalence: the synthesis of the patched
top, with the next state of llr_ready taken from revision A's synthesis after the gates of
eco/clear.tcl are added to it as that script adds them on the routed top, found by the same
structure. Revision A's synthesis is the netlist that the routed top was built from, so that
cone keeps the structure of the routed one, where the fresh synthesis restructures it.

  clear_reference.py --base REVA.v --revised REVC.v --out REFERENCE.v --report REPORT.txt
"""
import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}
CELL = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    sys.exit("clear reference: " + message)


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        for match in CELL.finditer(text):
            master, name = match.group(2), match.group(3).strip()
            if master in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
            self.cells[name] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, pattern):
        found = [name for name in self.cells if re.search(pattern, name.lstrip("\\"))]
        if len(found) != 1:
            fail("%d cells match %s, one expected" % (len(found), pattern))
        return found[0]

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]

    def driver_cell(self, net):
        return self.driver.get(net, (None, None))[0]

    # nets that carry a flop's value through inverters and buffers, with polarity 1 for
    # the value itself; the flop's QN holds the complement
    def value_nets(self, flop, depth=6):
        found = []
        todo = [(self.pin(flop, "QN"), 0, 0)]
        while todo:
            net, polarity, level = todo.pop()
            found.append((net, polarity))
            if level >= depth:
                continue
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if re.match(r"INVx", master):
                    todo.append((self.pin(name, "Y"), 1 - polarity, level + 1))
                elif re.match(r"(BUFx|HB\d)", master):
                    todo.append((self.pin(name, "Y"), polarity, level + 1))
        return found

    def unbuffered(self, net):
        for _ in range(8):
            name = self.driver_cell(net)
            if name is None or not re.match(r"(BUFx|HB\d)", self.master(name)):
                return net
            net = self.pin(name, "A")
        fail("more than eight buffers ahead of %s" % net)

    def inputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if pin not in OUTPUTS]

    def other_input(self, name, known):
        others = sorted({net for net in self.inputs(name) if net not in known})
        if len(others) != 1:
            fail("%s has %d inputs besides the known ones" % (name, len(others)))
        return others[0]

    def cone(self, net, depth):
        found = []
        todo = [(net, 0)]
        while todo:
            net, level = todo.pop(0)
            name = self.driver_cell(net)
            if name is None or re.match(r"(DFF|SDF)", self.master(name)) or name in found:
                continue
            found.append(name)
            if level < depth:
                todo += [(input, level + 1) for input in self.inputs(name)]
        return found


def edit(netlist, report):

    reset_nets = {net for net, _ in netlist.value_nets(netlist.find(r"^u_reset\.top_reset\$"))}

    # drain decision
    pulse = netlist.find(r"^u_clear\.partition_clear\$")
    pulse_gate = netlist.driver_cell(netlist.unbuffered(netlist.pin(pulse, "D")))
    if not re.match(r"NOR2x", netlist.master(pulse_gate)):
        fail("the clear pulse's flop is fed by a %s" % netlist.master(pulse_gate))
    decision_low = netlist.other_input(pulse_gate, reset_nets)
    decision_loads = list(netlist.loads[decision_low])
    report.append("drain decision, inverted, on %s with %d loads" % (decision_low, len(decision_loads)))

    # the llr taken, inverted
    ready = netlist.find(r"^u_llr_input\.llr_ready\$")
    ready_nets = {net for net, polarity in netlist.value_nets(ready) if polarity == 1} | {"llr_ready"}
    valid_nets = {"llr_valid"} | {netlist.pin(name, "Y") for name, _ in netlist.loads.get("llr_valid", [])
                                  if re.match(r"BUFx", netlist.master(name))}
    taken_low = []
    for net in ready_nets:
        for name, _ in netlist.loads.get(net, []):
            if re.match(r"NAND2x", netlist.master(name)) and set(netlist.inputs(name)) & valid_nets:
                taken_low.append(netlist.pin(name, "Y"))
    if len(set(taken_low)) != 1:
        fail("%d NAND2 of llr_ready and llr_valid" % len(set(taken_low)))
    taken_low = taken_low[0]
    report.append("llr taken, inverted, on %s" % taken_low)
    launch_low = netlist.pin(netlist.find(r"^u_issue\.launch_valid\$"), "QN")

    # open-after term at the OA331 in front of the ready flop
    state_nets = set()
    for name in netlist.cells:
        if re.match(r"u_clear\.state\[\d+\]", name.lstrip("\\")):
            state_nets |= {net for net, _ in netlist.value_nets(name)}
    candidates = []
    for name in netlist.cone(netlist.pin(ready, "D"), 3):
        if not re.match(r"OA331x", netlist.master(name)):
            continue
        group = [netlist.pin(name, pin) for pin in ("A1", "A2", "A3")]
        others = [net for net in group if net not in state_nets]
        if len(others) == 1:
            candidates.append((name, others[0]))
    if len(candidates) != 1:
        fail("%d OA331 in the ready's fan-in gate the clear state with one other net" % len(candidates))
    ready_gate, open_after = candidates[0]
    open_pin = [pin for pin in ("A1", "A2", "A3") if netlist.pin(ready_gate, pin) == open_after][0]
    report.append("open after, on %s at %s/%s" % (open_after, ready_gate, open_pin))

    # block boundary
    aligned = netlist.find(r"^u_llr_input\.aligned\$")
    aligned_gate = netlist.driver_cell(netlist.unbuffered(netlist.pin(aligned, "D")))
    if not re.match(r"AND2x", netlist.master(aligned_gate)):
        fail("the alignment flop is fed by a %s" % netlist.master(aligned_gate))
    aligned_next = netlist.other_input(aligned_gate, reset_nets)
    added = []
    aligned_driver = netlist.driver_cell(aligned_next)
    if aligned_driver and re.match(r"INVx", netlist.master(aligned_driver)):
        aligned_low = netlist.pin(aligned_driver, "A")
    else:
        aligned_low = "clear_aligned_low"
        added.append(("INVx1_ASAP7_75t_R", {"A": aligned_next, "Y": aligned_low}))
    position = [netlist.unbuffered(netlist.pin(netlist.find(r"^u_llr_input\.position_sub\[%d\]\$" % bit), "D"))
                for bit in range(4)]
    first = "llr_first"

    added += [
        ("NAND2x1_ASAP7_75t_R", {"A": taken_low, "B": launch_low, "Y": "clear_busy"}),
        ("NOR2x1_ASAP7_75t_R", {"A": decision_low, "B": "clear_busy", "Y": "clear_decision"}),
        ("INVx1_ASAP7_75t_R", {"A": "clear_decision", "Y": "clear_decision_low"}),
        ("NOR2x1_ASAP7_75t_R", {"A": position[0], "B": position[1], "Y": "clear_position_low"}),
        ("NOR2x1_ASAP7_75t_R", {"A": position[2], "B": position[3], "Y": "clear_position_high"}),
        ("NAND2x1_ASAP7_75t_R", {"A": "clear_position_low", "B": "clear_position_high",
                                 "Y": "clear_position_within"}),
        ("NOR2x1_ASAP7_75t_R", {"A": "clear_position_within", "B": aligned_low, "Y": "clear_boundary"}),
        ("INVx1_ASAP7_75t_R", {"A": taken_low, "Y": "clear_taken"}),
        ("AOI22x1_ASAP7_75t_R", {"A1": "clear_taken", "A2": first, "B1": "clear_taken", "B2": "clear_boundary",
                                 "Y": "clear_kept_low"}),
        ("INVx1_ASAP7_75t_R", {"A": open_after, "Y": "clear_open_low"}),
        ("NAND2x1_ASAP7_75t_R", {"A": "clear_open_low", "B": "clear_kept_low", "Y": "clear_open_after"}),
    ]

    # rewiring: every load of the inverted decision, and the OA331's open-after pin
    rewires = {(name, pin): "clear_decision_low" for name, pin in decision_loads}
    rewires[(ready_gate, open_pin)] = "clear_open_after"

    def rewire(match):
        name = match.group(3).strip()
        body = match.group(4)
        for (cell, pin), net in rewires.items():
            if cell == name:
                body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, net), body)
                if count != 1:
                    fail("pin %s of %s not found" % (pin, cell))
        return match.group(0)[:match.start(4) - match.start(0)] + body + match.group(0)[match.end(4) - match.start(0):]

    text = CELL.sub(rewire, netlist.text)
    new_nets = sorted({net for _, pins in added for net in pins.values() if net.startswith("clear_")})
    lines = ["  wire %s;" % net for net in new_nets]
    for index, (master, pins) in enumerate(added):
        connections = ", ".join(".%s(%s)" % (pin, net) for pin, net in pins.items())
        lines.append("  %s clear_eco_%d (%s);" % (master, index, connections))
        report.append("%s clear_eco_%d %s" % (master.split("_ASAP7")[0], index, connections))
    end = text.rindex("endmodule")
    report.append("%d gates added, %d pins rewired" % (len(added), len(rewires)))
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


# the fan-in of a flop's D, to flops and ports, copied into another netlist under new names,
# its leaves joined to the same flops' outputs and the same ports there
def transplant(source, target, flop_pattern, prefix, report):
    flop = source.find(flop_pattern)
    cells = source.cone(source.pin(flop, "D"), 1000)
    target_flop = target.find(flop_pattern)
    flops_by_name = {name.lstrip("\\").strip(): name for name, (master, _) in target.cells.items()
                     if re.match(r"(DFF|SDF)", master)}
    inside = {pins[pin] for name in cells for pin, _ in source.cells[name][1].items()
              for pins in [source.cells[name][1]] if pin in OUTPUTS}
    names = {}

    def mapped(net):
        if net in inside:
            return names.setdefault(net, "%s_n%d" % (prefix, len(names)))
        if net.startswith(("1'b", "1'h")):
            return net
        driver, pin = source.driver.get(net, (None, None))
        if driver is None:
            if net not in target.loads and net not in target.driver and not re.match(r"^[A-Za-z_]\w*$", net):
                fail("leaf %s of the cone is neither a flop output nor a port" % net)
            return net
        if not re.match(r"(DFF|SDF)", source.master(driver)):
            fail("leaf %s of the cone comes from a %s" % (net, source.master(driver)))
        other = flops_by_name.get(driver.lstrip("\\").strip())
        if other is None:
            fail("flop %s of the cone is missing from the revised netlist" % driver)
        if source.master(driver)[:6] != target.master(other)[:6]:
            fail("flop %s is a %s and a %s" % (driver, source.master(driver), target.master(other)))
        return target.pin(other, pin)

    lines = []
    for index, name in enumerate(cells):
        master, pins = source.cells[name]
        connections = ", ".join(".%s(%s)" % (pin, mapped(net)) for pin, net in pins.items())
        lines.append("  %s %s_c%d (%s);" % (master, prefix, index, connections))
    new_d = mapped(source.pin(flop, "D"))
    wires = "".join("  wire %s;\n" % net for net in sorted(names.values()))

    text = target.text

    def rewire(match):
        if match.group(3).strip() != target_flop:
            return match.group(0)
        body, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(%s)" % new_d, match.group(4))
        if count != 1:
            fail("no D pin on %s" % target_flop)
        return match.group(0)[:match.start(4) - match.start(0)] + body + match.group(0)[match.end(4) - match.start(0):]

    text = CELL.sub(rewire, text)
    # the new nets are declared ahead of their first use, at the flop
    header = re.search(r"\bmodule\b.*?\);\n", text, re.S)
    text = text[:header.end()] + wires + text[header.end():]
    end = text.rindex("endmodule")
    report.append("next state of %s: %d cells of revision A's synthesis with the change" % (target_flop, len(cells)))
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="revision A's synthesis of the top")
    parser.add_argument("--revised", required=True, help="the synthesis of revision C's RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = []
    changed = Netlist(edit(Netlist(open(args.base).read()), report))
    text = transplant(changed, Netlist(open(args.revised).read()), r"^u_llr_input\.llr_ready\$", "clear_ref", report)
    open(args.out, "w").write(text)
    open(args.report, "w").write("\n".join(report) + "\n")
    print("clear reference: " + "; ".join(report[-2:]))


if __name__ == "__main__":
    main()
