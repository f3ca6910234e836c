#!/usr/bin/env python3
"""Finds reset-domain crossings in a level's RTL: a flop whose async reset can assert while the reset of a flop
that it samples on the same clock stays released."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent

ROOT_NAME = re.compile(r"rst|reset")
ACTIVE_LOW = re.compile(r"(_n|rstn|resetn)$")
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE)_([NP01]+)_$")
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_",
         "$_MUX_", "$_NMUX_"}

# modules whose flops are treated by role
RESET_SYNCHRONIZER = "reset_sync"
BIT_SYNCHRONIZER = "sync_bit"


class Unchecked(Exception):
    pass


class Flop:
    def __init__(self, name, cell, kind, polarity):
        self.cell = cell
        self.name = name
        self.module = None
        self.instance = ""
        self.clock = cell["connections"]["C"][0]
        self.resets = []
        self.reset_value = None
        self.data = list(cell["connections"]["D"])
        self.output = cell["connections"]["Q"][0]
        if kind in ("DFF", "DFFE") and len(polarity) >= 3:
            self.resets.append((cell["connections"]["R"][0], polarity[1] == "P"))
            self.reset_value = int(polarity[2])
        elif kind in ("DFFSR", "DFFSRE"):
            self.resets.append((cell["connections"]["S"][0], polarity[1] == "P"))
            self.resets.append((cell["connections"]["R"][0], polarity[2] == "P"))
        elif kind.startswith("SDFF"):
            self.data.append(cell["connections"]["R"][0])
        if "E" in cell["connections"]:
            self.data.append(cell["connections"]["E"][0])


def run_yosys(arguments, out):
    environment = {"DESIGN": arguments.design, "OUT": str(out), "FILELISTS": " ".join(arguments.filelist),
                   "FILES": " ".join(arguments.files)}
    log = out / f"{arguments.design}.yosys.log"
    command = [arguments.yosys, "-q", "-l", str(log), "-c", str(root / "scripts" / "reset_domains.tcl")]
    try:
        done = subprocess.run(command, cwd=arguments.source, env={**os.environ, **environment},
                              stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unchecked(f"yosys did not run: {error}")
    if done.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:] if log.exists() else []
        raise Unchecked("yosys could not read the design:\n" + "\n".join(tail + [done.stderr.strip()]))
    registers = set()
    for line in (out / f"{arguments.design}.registers").read_text().splitlines():
        cell = line.split("/", 1)[-1]
        if cell.startswith("$driver$"):
            registers.add(cell[len("$driver$"):])
    return registers, json.loads((out / f"{arguments.design}.json").read_text())


class Netlist:
    def __init__(self, flat, design, registers, constants):
        module = flat["modules"][design]
        self.blackboxes = {name for name, body in flat["modules"].items()
                           if body["attributes"].get("blackbox") and name != design}
        self.registers = registers
        self.constants = constants
        self.driver = {}
        self.roots = []
        self.inputs = set()
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            self.inputs.add(name)
            for bit in port["bits"]:
                self.driver[bit] = ("port", name)
            if name in constants:
                continue
            if ROOT_NAME.search(name):
                if len(port["bits"]) != 1:
                    raise Unchecked(f"reset port {name} is {len(port['bits'])} bits wide")
                self.roots.append(name)
        self.roots.sort()

        self.names = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append(label)

        self.cells = module["cells"]
        self.flops = []
        self.flop_at = {}
        unsupported = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port)
            match = FLOP.match(kind)
            if match:
                flop = Flop(name, cell, match.group(1), match.group(2))
                self.place(flop)
                self.flop_at[flop.output] = flop
                self.flops.append(flop)
            elif kind not in GATES and kind not in self.blackboxes:
                unsupported.add(kind)
        if unsupported:
            raise Unchecked(f"cells that this check cannot read: {', '.join(sorted(unsupported))}")

        count = len(self.roots)
        self.full = (1 << (1 << count)) - 1
        self.asserted = {}
        for position, name in enumerate(self.roots):
            self.asserted[name] = sum(1 << state for state in range(1 << count) if state >> position & 1)
        self.values = {}

    # the flop's module from its source file, and its name from the register that it was split from
    def place(self, flop):
        source = flop.cell["attributes"].get("src", "").split("|")[0]
        flop.module = pathlib.Path(source.split(":")[0]).stem if source else None
        labels = self.names.get(flop.output, [])
        owned = sorted(label for label in labels if register(label) in self.registers)
        if owned:
            flop.name = owned[0]
            flop.instance = flop.name.rsplit(".", 1)[0] if "." in flop.name else ""
        elif labels:
            flop.name = min(labels, key=lambda label: (-label.count("."), label))
        else:
            flop.name = f"{flop.name} ({flop.cell['attributes'].get('src', 'no source')})"

    def label(self, bit):
        labels = self.names.get(bit)
        return min(labels, key=len) if labels else f"net {bit}"

    # value of a reset or clock select net in every state of the roots, as a truth table over the states
    def value(self, start):
        waiting = [start]
        while waiting:
            bit = waiting[-1]
            if bit in self.values:
                waiting.pop()
                continue
            if bit in ("0", "1"):
                self.values[bit] = 0 if bit == "0" else self.full
                waiting.pop()
                continue
            if not isinstance(bit, int) or bit not in self.driver:
                raise Unchecked(f"{self.label(start)} reaches an undriven or unknown net {bit}")
            driver = self.driver[bit]
            if driver[0] == "port":
                name = driver[1]
                if name in self.constants:
                    self.values[bit] = self.full if self.constants[name] else 0
                elif name in self.roots:
                    asserted = self.asserted[name]
                    self.values[bit] = (self.full & ~asserted) if ACTIVE_LOW.search(name) else asserted
                else:
                    raise Unchecked(f"{self.label(start)} reaches port {name}, which is neither a reset "
                                    f"nor a test constant")
                waiting.pop()
                continue
            cell = self.cells[driver[1]]
            kind = cell["type"]
            if bit in self.flop_at:
                flop = self.flop_at[bit]
                if flop.module != RESET_SYNCHRONIZER or len(flop.resets) != 1:
                    raise Unchecked(f"{self.label(start)} is driven by flop {flop.name}, which is not in "
                                    f"a reset synchronizer")
                inputs = [flop.resets[0][0]]
            elif kind in GATES:
                inputs = [cell["connections"][port][0] for port in ("A", "B", "S") if port in cell["connections"]]
            else:
                raise Unchecked(f"{self.label(start)} is driven by {kind} {driver[1]}")
            missing = [net for net in inputs if net not in self.values]
            if missing:
                waiting.extend(missing)
                continue
            waiting.pop()
            if bit in self.flop_at:
                flop = self.flop_at[bit]
                asserted = self.reset_asserted(flop)
                self.values[bit] = asserted if flop.reset_value else self.full & ~asserted
            else:
                self.values[bit] = self.gate(kind, [self.values[net] for net in inputs])
        return self.values[start]

    def gate(self, kind, inputs):
        full = self.full
        a = inputs[0]
        b = inputs[1] if len(inputs) > 1 else 0
        if kind == "$_BUF_":
            return a
        if kind == "$_NOT_":
            return full & ~a
        if kind in ("$_MUX_", "$_NMUX_"):
            select = inputs[2]
            result = (a & ~select) | (b & select)
            return result if kind == "$_MUX_" else full & ~result
        result = {
            "$_AND_": a & b, "$_NAND_": full & ~(a & b), "$_OR_": a | b, "$_NOR_": full & ~(a | b),
            "$_XOR_": a ^ b, "$_XNOR_": full & ~(a ^ b), "$_ANDNOT_": a & (full & ~b), "$_ORNOT_": a | (full & ~b),
        }
        return result[kind]

    def reset_asserted(self, flop):
        asserted = 0
        for net, active_high in flop.resets:
            value = self.value(net)
            asserted |= value if active_high else self.full & ~value
        return asserted

    # the port that clocks a flop, through buffers, inverters and the kit's clock gates
    def clock_root(self, flop):
        bit = flop.clock
        seen = 0
        while True:
            seen += 1
            driver = self.driver.get(bit)
            if driver is None or seen > 10000:
                raise Unchecked(f"clock of {flop.name} cannot be traced from {self.label(bit)}")
            if driver[0] == "port":
                return driver[1]
            cell = self.cells[driver[1]]
            kind = cell["type"]
            connections = cell["connections"]
            if kind in ("$_BUF_", "$_NOT_"):
                bit = connections["A"][0]
            elif kind in self.blackboxes and driver[2] == "GCLK" and "CLK" in connections:
                bit = connections["CLK"][0]
            elif kind == "$_MUX_" and self.value(connections["S"][0]) in (0, self.full):
                bit = connections["B" if self.value(connections["S"][0]) else "A"][0]
            else:
                raise Unchecked(f"clock of {flop.name} cannot be traced through {kind} {driver[1]}")

    # reset flops whose outputs reach each data, enable or sync-reset pin through gates only
    def sources(self, reset_flops):
        reached = {}
        for flop in self.flops:
            for start in flop.data:
                waiting = [start]
                while waiting:
                    bit = waiting[-1]
                    if bit in reached:
                        waiting.pop()
                        continue
                    driver = self.driver.get(bit) if isinstance(bit, int) else None
                    if driver is None or driver[0] == "port" or bit in self.flop_at \
                            or self.cells[driver[1]]["type"] not in GATES:
                        source = self.flop_at.get(bit)
                        reached[bit] = frozenset([source]) if source in reset_flops else frozenset()
                        waiting.pop()
                        continue
                    connections = self.cells[driver[1]]["connections"]
                    inputs = [connections[port][0] for port in ("A", "B", "S") if port in connections]
                    missing = [net for net in inputs if net not in reached]
                    if missing:
                        waiting.extend(missing)
                        continue
                    waiting.pop()
                    reached[bit] = frozenset().union(*(reached[net] for net in inputs))
        return reached


def describe(netlist, mask):
    states = sorted((state for state in range(1 << len(netlist.roots)) if mask >> state & 1),
                    key=lambda state: (bin(state).count("1"), state))
    smallest = []
    for state in states:
        if not any(chosen & state == chosen for chosen in smallest):
            smallest.append(state)
    sets = [" & ".join(name for position, name in enumerate(netlist.roots) if state >> position & 1) or "none"
            for state in smallest]
    return " | ".join(sets) if sets else "never"


def register(name):
    return re.sub(r"\[\d+\]$", "", name)


# generate copies are reported together
def group(name):
    return re.sub(r"\[\d+\]", "[*]", register(name))


def check(arguments):
    start = time.time()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    registers, flat = run_yosys(arguments, out)
    netlist = Netlist(flat, arguments.design, registers, arguments.constants)
    held = [f"{name}={value}" for name, value in arguments.constants.items() if name in netlist.inputs]
    print(f"{arguments.design}: reset roots {', '.join(netlist.roots) or 'none'}; "
          f"held as in functional mode {', '.join(held) or 'none'}")
    if not netlist.roots:
        raise Unchecked("no input port is named as a reset")

    # reset and clock of every flop
    asserted = {}
    clock = {}
    for flop in netlist.flops:
        try:
            asserted[flop] = netlist.reset_asserted(flop) if flop.resets else 0
        except Unchecked as error:
            raise Unchecked(f"the async reset of {flop.name} cannot be traced to a root: {error}")
        clock[flop] = netlist.clock_root(flop)
    reset_flops = {flop for flop in netlist.flops if asserted[flop]}

    # crossings
    reached = netlist.sources(reset_flops)
    faults = {}
    synchronized = {}
    pairs = 0
    other_clock = 0
    unreset = 0
    for destination in netlist.flops:
        found = frozenset().union(*(reached[bit] for bit in destination.data))
        if destination not in reset_flops:
            unreset += any(clock[source] == clock[destination] for source in found)
            continue
        for source in found:
            if clock[source] != clock[destination]:
                other_clock += 1
                continue
            pairs += 1
            alone = asserted[source] & ~asserted[destination] & netlist.full
            if not alone:
                continue
            first_stage = destination.module == BIT_SYNCHRONIZER and not any(
                netlist.flop_at.get(bit) is not None and netlist.flop_at[bit].instance == destination.instance
                for bit in destination.data)
            table = synchronized if first_stage else faults
            key = (group(destination.name), group(source.name))
            entry = table.setdefault(key, [0, 0, destination, source])
            entry[0] |= alone
            entry[1] += 1

    for title, table in (("FAULT", faults), ("synchronized", synchronized)):
        for (destination, source), (alone, bits, one_destination, one_source) in sorted(table.items()):
            print(f"{title}: {destination} <- {source}: source asserted alone by {describe(netlist, alone)} "
                  f"(destination reset {describe(netlist, asserted[one_destination])}, source reset "
                  f"{describe(netlist, asserted[one_source])}, clock {clock[one_destination]}, {bits} bit pairs)")
    print(f"{arguments.design}: {len(netlist.flops)} flops, {len(reset_flops)} with an async reset; "
          f"{pairs} same-clock pairs checked, {other_clock} pairs on other clocks left to the CDC check, "
          f"{unreset} flops without a reset that sample reset flops not checked; "
          f"{len(faults)} crossing faults, {len(synchronized)} into a bit synchronizer's first stage; "
          f"{time.time() - start:.0f} s")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--filelist", action="append", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--source", default=str(root), help="folder that the file lists are relative to")
    parser.add_argument("--out", default=str(root / "build" / "reset_domains"))
    parser.add_argument("--constant", action="append", default=["test_mode=0", "scan_en=0"],
                        help="input held in functional mode, NAME=0 or NAME=1")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()
    arguments.constants = {}
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--constant {item}: the value must be 0 or 1")
        arguments.constants[name] = int(value)
    if not arguments.filelist and not arguments.files:
        parser.error("give a --filelist or --files")
    try:
        status = check(arguments)
    except (Unchecked, OSError, ValueError) as error:
        print(f"{arguments.design}: FAIL: {error}")
        return 1
    print(f"{arguments.design}: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
