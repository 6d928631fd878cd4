#!/usr/bin/env python3
"""Traces the scan chains of the chip netlist: chains.py CHIP_NETLIST LANE_NETLIST PLUSARGS_FILE"""
import re
import sys

CHAINS = 4
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP = re.compile(r"sg13g2_dllrq")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv_")
OUTPUTS = ("X", "Y", "Q", "GCLK", "p2c")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


class Netlist:
    def __init__(self, path, module):
        text = open(path).read()
        start = re.search(r"^module\s+%s\b" % module, text, re.M)
        if not start:
            raise SystemExit("SCAN FAIL %s has no module %s" % (path, module))
        body = text[start.end():text.index("endmodule", start.end())]
        body = body[body.index(";") + 1:]

        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            name = name.strip()
            connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((name, pin))
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)

        # An assign passes the right side on to the left, as a buffer would
        for left, right in ASSIGN.findall(body):
            self.loads.setdefault(right, []).append(("assign", left))
            if right in self.drivers:
                self.drivers[left] = self.drivers[right]

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    # Chain sinks of a net, through buffers and inverters, with the inversions on the way. A
    # port net counts as a sink of its own.
    def sinks(self, net, is_sink, port=None):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == port:
                found.append(("port", net, inverted))
                continue
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, inverted))
                    continue
                master = self.master(name)
                if is_sink(name, master, pin):
                    found.append((name, pin, inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.pin(name, "X"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.pin(name, "Y"), inverted ^ 1))
        return found

    # The net behind a pin, back through buffers
    def source(self, net):
        for _ in range(64):
            drivers = [(name, pin) for name, pin in self.loads.get(net, [])
                       if name != "assign" and BUFFER.match(self.master(name)) and pin == "X"]
            if not drivers:
                return net
            net = self.pin(drivers[0][0], "A")
        return net

    # A flop shifts on the falling edge when its clock passes an odd number of inverters. Clock
    # gates pass their CLK, and the test clock mux its A1, which test mode selects.
    def on_falling_edge(self, name, pin="CLK"):
        net = self.pin(name, pin)
        inverted = 0
        while net in self.drivers:
            name, _ = self.drivers[net]
            master = self.master(name)
            if INVERTER.match(master):
                inverted ^= 1
                net = self.pin(name, "A")
            elif BUFFER.match(master):
                net = self.pin(name, "A")
            elif master.startswith("sg13g2_slgcp"):
                net = self.pin(name, "CLK")
            elif master.startswith("sg13g2_mux2"):
                net = self.pin(name, "A1")
            else:
                break
        return inverted

    # The edge at which a chain element takes its bit: a flop at its clock's edge, a lockup
    # latch (open while GATE_N is low) when it opens, at the falling edge of an upright clock
    def takes_on_falling_edge(self, name):
        if LOCKUP.match(self.master(name)):
            return self.on_falling_edge(name, "GATE_N") ^ 1
        return self.on_falling_edge(name)

    def is_lockup(self, name):
        return bool(LOCKUP.match(self.master(name)))

    def scan_flops(self):
        return {name for name, (master, _) in self.cells.items() if SCAN_FLOP.match(master)}


# Follows a chain from a net to the sink that end() accepts, or to the port net:
# (flops, inversions, sink)
def walk(netlist, net, enable_net, end, errors, label, port=None):
    flops = []
    inverted = 0

    def is_sink(name, master, pin):
        return ((SCAN_FLOP.match(master) and pin == "SCD") or (LOCKUP.match(master) and pin == "D")
                or end(name, master, pin))

    while True:
        sinks = netlist.sinks(net, is_sink, port)
        if len(sinks) != 1:
            where = flops[-1] if flops else "its input"
            errors.append("%s: %d chain sinks after %s" % (label, len(sinks), where))
            return flops, inverted, None
        name, pin, parity = sinks[0]
        inverted ^= parity
        if name == "port" or end(name, netlist.master(name), pin):
            return flops, inverted, name
        if name in flops:
            errors.append("%s: loops back to %s" % (label, name))
            return flops, inverted, None
        if SCAN_FLOP.match(netlist.master(name)) and netlist.source(netlist.pin(name, "SCE")) != enable_net:
            errors.append("%s: %s has its scan enable on %s" % (label, name, netlist.pin(name, "SCE")))
        flops.append(name)
        net = netlist.pin(name, "Q")


# Shift cycles from a bit entering the chain to its arrival at the end. Times are counted in
# half cycles from the rising edge after which the bit is applied, and each flop takes it at
# its own next edge.
def shift_cycles(falling_edges):
    time = 0
    for falling in falling_edges:
        time += 1
        if time % 2 != falling:
            time += 1
    return (time + 1) // 2


def main():
    chip = Netlist(sys.argv[1], "kariba_chip")
    lane = Netlist(sys.argv[2], "corr_lane")
    errors = []

    # The lane's own chain, from port to port
    lane_flops, lane_inverted, _ = walk(
        lane, "scan_in", lane.source("scan_en"), lambda name, master, pin: False, errors,
        "lane", port="scan_out")
    missing = lane.scan_flops() - set(lane_flops)
    if missing:
        errors.append("lane: %d scan flops on no chain, %s first" % (len(missing), sorted(missing)[0]))
    lane_edges = [lane.on_falling_edge(flop) for flop in lane_flops]

    # Chip chains
    enable = chip.source(chip.pin("pad_SCAN_EN", "p2c"))
    chained = set()
    plusargs = []
    for chain in range(CHAINS):
        gate = "u_scan_out_gate_%d" % chain
        label = "chain %d" % chain

        # The repair may swap the scan output gate's two inputs, so the chain ends at either
        def end(name, master, pin):
            return (name == gate and pin in ("A", "B")) or (master == "corr_lane" and pin == "scan_in")

        net = chip.pin("pad_SCAN_IN_%d" % chain, "p2c")
        # (name, takes on the falling edge, is a lockup latch) for each element in chain order
        elements = []
        inverted = 0
        lanes = []
        while True:
            flops, parity, sink = walk(chip, net, enable, end, errors, label)
            chained.update(flops)
            elements += [(flop, chip.takes_on_falling_edge(flop), chip.is_lockup(flop)) for flop in flops]
            inverted ^= parity
            if sink is None or sink == gate:
                break
            lanes.append(sink)
            lane_falling = chip.on_falling_edge(sink, "clk")
            elements += [(sink + "/" + flop, edge ^ lane_falling, False)
                         for flop, edge in zip(lane_flops, lane_edges)]
            inverted ^= lane_inverted
            net = chip.pin(sink, "scan_out")
        # A rising-edge flop that feeds a falling-edge one straight would hand it its new bit in
        # the same cycle: that link needs a lockup latch between them.
        for (before, before_falling, _), (after, after_falling, after_lockup) in zip(elements, elements[1:]):
            if not before_falling and after_falling and not after_lockup:
                errors.append("%s: rising-edge %s feeds falling-edge %s without a lockup latch" % (
                    label, before, after))
        edges = [falling for _, falling, _ in elements]
        lockups = sum(1 for _, _, is_lockup in elements if is_lockup)
        cycles = shift_cycles(edges)
        print("chain %d: %d flops, %d lockup latches, %d on the falling edge, %d shift cycles, %s, %s" % (
            chain, len(edges) - lockups, lockups, sum(edges) - lockups, cycles,
            "inverted" if inverted else "not inverted",
            "through " + " ".join(lanes) if lanes else "no lane"))
        plusargs.append("+length%d=%d +inverted%d=%d" % (chain, cycles, chain, inverted))

    missing = chip.scan_flops() - chained
    if missing:
        errors.append("chip: %d scan flops on no chain, %s first" % (len(missing), sorted(missing)[0]))
    lane_count = sum(1 for master, _ in chip.cells.values() if master == "corr_lane")
    print("lane chain: %d flops, %d on the falling edge, %d lanes in the chip" % (
        len(lane_flops), sum(lane_edges), lane_count))

    for error in errors:
        print("SCAN FAIL " + error)
    if errors:
        sys.exit(1)
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
