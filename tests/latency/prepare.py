#!/usr/bin/env python3
# Simulation copies of the netlists, their register delays and the testbench probes
import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df\w*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
ESCAPED = re.compile(r"\\(\S+)(?=\s)")
CLOCK_TO_OUTPUT_NS = 0.1


def fail(message):
    print(f"LATENCY FAIL {message}")
    sys.exit(1)


class Netlist:
    """A netlist with every escaped name made plain, since Icarus reads no escaped name in SDF."""

    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.cells = [(cell, name.lstrip("\\"), pins)
                      for cell, name, pins in INSTANCE.findall(self.text)]
        self.plain = {}
        used = set(re.findall(r"(?<![\\\w])[A-Za-z_]\w*", self.text))
        for name in sorted(set(ESCAPED.findall(self.text))):
            plain = re.sub(r"\W", "_", name)
            if plain[0].isdigit():
                plain = "n" + plain
            while plain in used:
                plain += "_"
            used.add(plain)
            self.plain[name] = plain

    def name(self, original):
        return self.plain.get(original, original)

    def write(self, path):
        with open(path, "w") as out:
            out.write(ESCAPED.sub(lambda match: self.plain[match.group(1)], self.text))

    def flops(self, pattern):
        """Flops whose original name matches pattern, by the bit index that the pattern captures."""
        found = {}
        for cell, name, pins in self.cells:
            match = re.match(pattern, name)
            if match and FLOP.match(cell):
                bit = int(match.group(1)) if match.group(1) else 0
                if bit in found:
                    fail(f"two flops for bit {bit} of {pattern}: {found[bit]} and {name}")
                found[bit] = self.name(name)
        return found

    # Every register gets the same clock-to-output delay and every other cell none, so that the
    # zero-delay clock tree cannot race the data.
    def write_register_sdf(self, path, design):
        with open(path, "w") as out:
            out.write(f'(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "{design}")\n(DIVIDER .)\n'
                      f"(TIMESCALE 1ns)\n")
            delay = f"({CLOCK_TO_OUTPUT_NS})"
            for cell, name, pins in self.cells:
                if not FLOP.match(cell):
                    continue
                paths = [f"(IOPATH (posedge CLK) {port} {delay} {delay})"
                         for port in ("Q", "Q_N") if f".{port}(" in pins]
                if ".RESET_B(" in pins:
                    paths += [f"(IOPATH (negedge RESET_B) {port} {delay} {delay})"
                              for port in ("Q", "Q_N") if f".{port}(" in pins]
                out.write(f'(CELL (CELLTYPE "{cell}") (INSTANCE {self.name(name)})\n'
                          f' (DELAY (ABSOLUTE {" ".join(paths)})))\n')
            out.write(")\n")

    def convert_sdf(self, source_path, path):
        """An SDF from OpenSTA with plain names and '.' as the divider.

        The lane's own cell entry is left out, since its netlist carries its own delays. Wire
        delays are left out too: with them annotated, Icarus left the SPI port silent, so the
        cell delays alone (which include the load of every wire) are used.
        """
        def plain(token):
            parts = re.split(r"(?<!\\)/", token)
            return ".".join(self.name(re.sub(r"\\(.)", r"\1", part)) for part in parts)

        def instance(match):
            return match.group(1) + plain(match.group(2))

        with open(source_path) as source:
            text = source.read().rstrip()
        if not text.endswith(")"):
            fail(f"{source_path} is cut short")
        header, *cells = text[:-1].split("\n (CELL\n")
        cells = [cell for cell in cells
                 if '(CELLTYPE "corr_lane")' not in cell or "(INSTANCE)" in cell]
        text = "\n (CELL\n".join([header] + cells) + "\n)\n"
        text = re.sub(r"\(DIVIDER\s+/\)", "(DIVIDER .)", text)
        text = re.sub(r"(\(INSTANCE )([^)\s]+)", instance, text)
        text = re.sub(r"\n\s*\(INTERCONNECT [^\n]*", "", text)
        with open(path, "w") as out:
            out.write(text)


def bus(found, width, what):
    if sorted(found) != list(range(width)):
        fail(f"{what}: found bits {sorted(found)} of {width}")
    return [found[bit] for bit in range(width)]


arguments = argparse.ArgumentParser()
arguments.add_argument("chip")
arguments.add_argument("lane")
arguments.add_argument("out")
arguments.add_argument("--chip-sdf")
arguments.add_argument("--lane-sdf")
options = arguments.parse_args()

chip = Netlist(options.chip)
lane = Netlist(options.lane)
lines = []

# Sequencer
sequencer = r"^u_core\.u_sequencer/"
count = bus(chip.flops(sequencer + r"count\[(\d+)\]\$"), 9, "sequencer count")
slot = bus(chip.flops(sequencer + r"launch_slot\[(\d+)\]\$"), 3, "sequencer slot")
block = chip.flops(sequencer + r"read_block\[(\d+)\]\$")
block = bus(block, len(block), "sequencer block")
running = bus(chip.flops(sequencer + r"running()\$"), 1, "sequencer running")
data_phase = bus(chip.flops(sequencer + r"data_phase()\$"), 1, "sequencer data phase")
if len(block) < 4:
    fail(f"sequencer block: {len(block)} bits")
for bit, name in enumerate(count):
    lines.append(f"assign launch_count[{bit}] = dut.{name}.Q;")
for bit, name in enumerate(slot):
    lines.append(f"assign launch_slot[{bit}] = dut.{name}.Q;")
for bit, name in enumerate(block):
    lines.append(f"assign launch_block[{bit}] = dut.{name}.Q;")
lines.append(f"assign launch_running = dut.{running[0]}.Q;")
lines.append(f"assign launch_data_phase = dut.{data_phase[0]}.Q;")

# Sample buffer banks
banks = sorted(chip.name(name) for cell, name, pins in chip.cells
               if cell.startswith("RM_IHPSG13_1P_256x64"))
if len(banks) != 2:
    fail(f"sample buffer: {len(banks)} banks")
for index, name in enumerate(banks):
    lines.append(f"assign bank_enable[{index}] = dut.{name}.A_MEN;")
    lines.append(f"assign bank_read[{index}] = dut.{name}.A_REN;")
    lines.append(f"assign bank_address[{index}] = dut.{name}.A_ADDR;")

# Lanes, in generate order
lanes = {}
for cell, name, pins in chip.cells:
    if cell == "corr_lane":
        match = re.search(r"gen_lane\[(\d+)\]", name)
        if not match:
            fail(f"lane instance {name} has no index")
        lanes[int(match.group(1))] = chip.name(name)
if not lanes:
    fail("no corr_lane instance in the chip netlist")
lanes = bus(lanes, len(lanes), "lanes")

# Correlator first stage, else the lane input register one cycle on
stage_a = lane.flops(r"^u_carrier_nco\.sample_a_s1\[(\d+)\]\$")
stage_b = lane.flops(r"^u_carrier_nco\.sample_b_s1\[(\d+)\]\$")
if stage_a and stage_b:
    stage = "first"
    names = bus(stage_a, 8, "first stage a") + bus(stage_b, 8, "first stage b")
else:
    stage = "input"
    names = bus(lane.flops(r"^bc_data_q\[(\d+)\]\$"), 64, "lane input register")
for index, instance in enumerate(lanes):
    for bit, name in enumerate(names):
        lines.append(f"assign lane_stage[{index}][{bit}] = dut.{instance}.{name}.Q;")

# Delays
if options.chip_sdf:
    chip.convert_sdf(options.chip_sdf, f"{options.out}/kariba_chip.sdf")
else:
    chip.write_register_sdf(f"{options.out}/kariba_chip.sdf", "kariba_chip")
if options.lane_sdf:
    lane.convert_sdf(options.lane_sdf, f"{options.out}/corr_lane.sdf")
else:
    lane.write_register_sdf(f"{options.out}/corr_lane.sdf", "corr_lane")
lines += ["", "initial begin", '  $sdf_annotate("kariba_chip.sdf", dut);']
lines += [f'  $sdf_annotate("corr_lane.sdf", dut.{instance});' for instance in lanes]
lines += ["end"]

header = [f"localparam int LANES = {len(lanes)};",
          f"localparam bit FIRST_STAGE = {1 if stage == 'first' else 0};",
          f"localparam int STAGE_BITS = {len(names)};",
          f"localparam int BLOCK_BITS = {len(block)};",
          "logic [STAGE_BITS-1:0] lane_stage [LANES];",
          "logic [BLOCK_BITS-1:0] launch_block;",
          ""]
with open(f"{options.out}/probes.svh", "w") as out:
    out.write("\n".join(header + lines) + "\n")
chip.write(f"{options.out}/kariba_chip_sim.v")
lane.write(f"{options.out}/corr_lane_sim.v")
print(f"LATENCY probes: {len(lanes)} lanes, {stage} stage ({len(names)} flops a lane), "
      f"sequencer {count[0]} and {len(count) + len(slot) + len(block) + 2} more, banks {' '.join(banks)}")
