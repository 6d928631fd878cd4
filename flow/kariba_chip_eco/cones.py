#!/usr/bin/env python3
"""Fan-in cones for the functional ECO, from the patched and released synthesized netlists.

Usage: cones.py PATCHED.json RELEASED.json OUT.tcl
"""

import json
import re
import sys

ENGINE = "u_core.u_lms/"
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp|dfrbpq|s?lgcp|dll|dlh|dllr|dlhr|sighold)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")

sys.setrecursionlimit(100000)


# Kept units are flattened into the database's names (u_core.u_lms/NAME). Synthesis buffers are
# passed through, because the floorplan removed them from the database.
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.modules = json.load(handle)["modules"]
        self.cells = {}      # name: (type, {pin: net}, {pin: direction})
        self.drivers = {}    # net: (cell, pin) or ("port", name)
        self.ports = {}      # top port: (direction, [nets])
        self.constants = {}  # net: the constant that a unit's output port ties it to
        top = self.modules["kariba_chip"]
        nets = {}
        for name, port in top["ports"].items():
            bits = [self.net(nets, "", bit) for bit in port["bits"]]
            self.ports[name] = (port["direction"], bits)
            if port["direction"] == "input":
                for bit in bits:
                    self.drivers[bit] = ("port", name)
        self.flatten("kariba_chip", "", nets)
        for cell, (kind, pins, directions) in self.cells.items():
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0]) is None:
                    sys.exit(f"cones: {path}: no direction for {cell} ({kind}) pin {pin}; is its Liberty read?")
                if directions.get(pin.split("[")[0]) == "output" and not isinstance(net, str):
                    self.drivers[net] = (cell, pin)

    @staticmethod
    def net(nets, prefix, bit):
        if isinstance(bit, str):
            return "1" if bit == "1" else "0"
        return nets.setdefault((prefix, bit), (prefix, bit))

    def directions(self, kind, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        ports = self.modules.get(kind, {}).get("ports", {})
        return {pin: port["direction"] for pin, port in ports.items()}

    def flatten(self, module_name, prefix, nets):
        module = self.modules[module_name]
        for name, cell in module["cells"].items():
            kind = cell["type"]
            inner = self.modules.get(kind)
            if inner and inner.get("cells") and not inner.get("attributes", {}).get("blackbox"):
                child = f"{prefix}{name}/"
                for port, bits in cell["connections"].items():
                    for outer, inner_bit in zip(bits, inner["ports"][port]["bits"]):
                        if not isinstance(inner_bit, str):
                            nets[(child, inner_bit)] = self.net(nets, prefix, outer)
                        elif not isinstance(outer, str):
                            self.constants[self.net(nets, prefix, outer)] = "1" if inner_bit == "1" else "0"
                self.flatten(kind, child, nets)
                continue
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) == 1:
                    pins[pin] = self.net(nets, prefix, bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = self.net(nets, prefix, bit)
            self.cells[prefix + name] = (kind, pins, self.directions(kind, cell))

    def kind(self, cell):
        return self.cells[cell][0]

    def is_leaf(self, cell):
        kind = self.kind(cell)
        return bool(SEQUENTIAL.match(kind)) or not kind.startswith("sg13g2_") or kind.startswith("sg13g2_IOPad")

    def inputs(self, cell):
        kind, pins, directions = self.cells[cell]
        return {pin: net for pin, net in pins.items() if directions.get(pin.split("[")[0]) == "input"}

    def outputs(self, cell):
        kind, pins, directions = self.cells[cell]
        return {pin: net for pin, net in pins.items() if directions.get(pin.split("[")[0]) == "output"}

    def through_buffers(self, net):
        while True:
            driver = self.drivers.get(net)
            if not driver or driver[0] == "port" or not BUFFER.match(self.kind(driver[0])):
                return net
            net = self.inputs(driver[0])["A"]

    def leaf_token(self, net):
        """Token of a net that no rebuilt gate drives, or None for a gate's output."""
        net = self.through_buffers(net)
        if isinstance(net, str):
            return ("const", net)
        if net in self.constants:
            return ("const", self.constants[net])
        driver = self.drivers.get(net)
        if driver is None:
            sys.exit(f"cones: net {net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        cell, pin = driver
        if self.kind(cell) in TIES:
            return ("const", TIES[self.kind(cell)])
        if self.is_leaf(cell):
            return ("pin", cell, pin)
        return None

    def functional_pin(self, cell):
        return "GATE" if CLOCK_GATE.match(self.kind(cell)) else "D"

    def registers(self):
        return {cell for cell in self.cells if SEQUENTIAL.match(self.kind(cell))}


class Signatures:
    """Structure of a cone down to its leaves, as a number; equal numbers mean equal cones."""

    def __init__(self, numbers):
        self.numbers = numbers

    def of(self, netlist, net, memo, touches):
        net = netlist.through_buffers(net)
        if net in memo:
            return memo[net]
        token = netlist.leaf_token(net)
        if token is not None:
            key = token
            touches[net] = len(token) > 2 and token[1].startswith(ENGINE)
        else:
            cell, pin = netlist.drivers[net]
            inputs = sorted(netlist.inputs(cell).items())
            parts = [self.of(netlist, other, memo, touches) for _, other in inputs]
            key = (netlist.kind(cell), pin, tuple(parts))
            touches[net] = cell.startswith(ENGINE) or any(touches[netlist.through_buffers(other)] for _, other in inputs)
        memo[net] = self.numbers.setdefault(key, len(self.numbers))
        return memo[net]


def tcl(text):
    return "{" + text + "}"


def main(patched_path, released_path, out_path):
    patched = Netlist(patched_path)
    released = Netlist(released_path)

    # Registers of the engine in either netlist
    new_registers = {cell for cell in patched.registers() if cell.startswith(ENGINE)}
    old_registers = {cell for cell in released.registers() if cell.startswith(ENGINE)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    endpoints = [(cell, patched.functional_pin(cell)) for cell in sorted(new_registers)]

    # Endpoints outside the engine that read its logic
    # Such a register, macro pin or pad is rebuilt when its cone in the patched netlist differs in
    # structure from the released one. ABC maps the engine afresh, so this errs towards rebuilding.
    numbers = {}
    signatures = Signatures(numbers)
    new_memo, old_memo, new_touch, old_touch = {}, {}, {}, {}
    outside = []
    for cell in sorted(patched.cells):
        if cell.startswith(ENGINE) or not patched.is_leaf(cell):
            continue
        if SEQUENTIAL.match(patched.kind(cell)):
            pins = [patched.functional_pin(cell)]
        else:
            pins = sorted(patched.inputs(cell))
        for pin in pins:
            net = patched.inputs(cell).get(pin)
            if net is None:
                continue
            # A cone that read the engine in the release counts too, even where the patch has
            # made the engine's output a constant
            new_number = signatures.of(patched, net, new_memo, new_touch)
            old_net = released.inputs(cell).get(pin) if cell in released.cells else None
            old_number = signatures.of(released, old_net, old_memo, old_touch) if old_net is not None else None
            touches = new_touch[patched.through_buffers(net)] or (
                old_net is not None and old_touch[released.through_buffers(old_net)])
            if touches and new_number != old_number:
                outside.append((cell, pin))
    endpoints += outside

    # Gates of every rebuilt cone, numbered in the order that they are found
    gate_names = {}
    net_names = {}
    order = []

    def token(net):
        found = patched.leaf_token(net)
        if found is not None:
            return found
        net = patched.through_buffers(net)
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
            cell, _ = patched.drivers[net]
            if cell not in gate_names:
                gate_names[cell] = f"eco_{len(gate_names)}"
                order.append(cell)
        return ("net", net_names[net])

    rebuilt = [(cell, pin, token(patched.inputs(cell)[pin])) for cell, pin in endpoints]
    index = 0
    gates = []
    while index < len(order):
        cell = order[index]
        index += 1
        pins = [(pin, token(net)) for pin, net in sorted(patched.inputs(cell).items())]
        pins += [(pin, token(net)) for pin, net in sorted(patched.outputs(cell).items())]
        gates.append((gate_names[cell], patched.kind(cell), pins))

    # Added registers: the pins other than the functional input, by name, and the registers of
    # the database that share each one
    def sharing(pin, wanted):
        return sorted(cell for cell in new_registers - set(added)
                      if pin in patched.inputs(cell) and patched.leaf_token(patched.inputs(cell)[pin]) == wanted)

    additions = []
    for cell in added:
        pins = []
        for pin, net in sorted(patched.inputs(cell).items()):
            if pin == patched.functional_pin(cell):
                continue
            wanted = patched.leaf_token(net)
            pins.append((pin, wanted, sharing(pin, wanted) if wanted[0] != "const" else []))
        additions.append((cell, patched.kind(cell), patched.functional_pin(cell),
                          token(patched.inputs(cell)[patched.functional_pin(cell)]), pins))
    while index < len(order):
        cell = order[index]
        index += 1
        pins = [(pin, token(net)) for pin, net in sorted(patched.inputs(cell).items())]
        pins += [(pin, token(net)) for pin, net in sorted(patched.outputs(cell).items())]
        gates.append((gate_names[cell], patched.kind(cell), pins))

    # Tcl for the edit
    with open(out_path, "w") as out:
        out.write("# Written by cones.py from the patched netlist\n")
        for name, kind, pins in gates:
            words = " ".join(f"{pin} {tcl(' '.join(tcl(part) for part in tok))}" for pin, tok in pins)
            out.write(f"lappend eco_gates [list {tcl(name)} {kind} {tcl(words)}]\n")
        for cell, pin, tok in rebuilt:
            out.write(f"lappend eco_rebuilt [list {tcl(cell)} {pin} {tcl(' '.join(tcl(part) for part in tok))}]\n")
        for cell, kind, functional, tok, pins in additions:
            words = " ".join(
                f"{pin} {tcl(' '.join(tcl(part) for part in wanted))} {tcl(' '.join(tcl(name) for name in names))}"
                for pin, wanted, names in pins)
            out.write(f"lappend eco_added [list {tcl(cell)} {kind} {functional} "
                      f"{tcl(' '.join(tcl(part) for part in tok))} {tcl(words)}]\n")
        for cell in removed:
            out.write(f"lappend eco_removed {tcl(cell)}\n")

    print(f"cones: {len(new_registers)} engine registers, {len(added)} added, {len(removed)} removed")
    print(f"cones: {len(outside)} endpoints outside the engine read changed engine logic")
    for cell, pin in outside:
        print(f"cones:   outside {cell}/{pin}")
    print(f"cones: {len(gates)} gates and {len(net_names)} nets to build")
    for cell in added:
        print(f"cones:   added {cell}")
    for cell in removed:
        print(f"cones:   removed {cell}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
