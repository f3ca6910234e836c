#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist in Icarus and compares each output and length
with the chain list that the flow wrote, while the D input of every flop that captures from another clock
takes random values."""
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then any partition's")
parser.add_argument("--chains", required=True, help="the level's scan.chains")
parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=OFFSET:CHAINS",
                    help="a partition whose chain j passes through the level as scan_in[OFFSET + j]")
parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                    help="an input held at a value other than 0, such as a reset")
parser.add_argument("--work", required=True)
parser.add_argument("--period", type=float, default=40.0)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
sram_models = sorted((kit / "sg13g2_sram/verilog").glob("RM_IHPSG13_*.v"))
problems = []


def fail(message):
    print(f"SCAN-SHIFT FAIL {message}")
    sys.exit(1)


def read_chains(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "members": []})
        elif member and chains:
            # the flow writes names with Tcl's escapes, the netlist as escaped identifiers
            chains[-1]["members"].append(re.sub(r"\\(.)", r"\1", member.group(1)))
        elif line.strip():
            fail(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    seen = set()
    for chain in chains:
        if chain["length"] != len(chain["members"]):
            fail(f"{path}: chain {chain['index']} gives length {chain['length']} "
                 f"and lists {len(chain['members'])} flops")
        for member in chain["members"]:
            if member in seen:
                fail(f"{path}: {member} is in two chains")
            seen.add(member)
    indexes = [chain["index"] for chain in chains]
    if len(set(indexes)) != len(indexes):
        fail(f"{path}: a chain index is given twice")
    return chains


# ports and instances of a module in a netlist written by Yosys or OpenROAD
def read_module(paths, name):
    for path in paths:
        text = path.read_text()
        match = re.search(rf"^module\s+{re.escape(name)}\s*\((.*?)^endmodule", text, re.S | re.M)
        if not match:
            continue
        body = match.group(1)
        ports = {}
        for direction, high, low, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            width = abs(int(high) - int(low)) + 1 if high else 0
            for port in names.split(","):
                ports[port.strip()] = (direction, width)
        instances = set(re.findall(r"^\s*[\w$]+\s+\\?(\S+?)\s*\(", body, re.M))
        return ports, instances, body
    fail(f"no module {name} in {', '.join(map(str, paths))}")


# a net as the chain lists name it, or None for a constant
def net_name(text):
    text = text.strip()
    if not text or re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+|\d+", text):
        return None
    return text[1:].strip() if text.startswith("\\") else text


# each cell of a module body, after its port list: master, name and the nets on each pin
def read_cells(module, body):
    cells = []
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.S)
    for statement in body.split(";")[1:]:
        if not statement.strip() or re.match(r"\s*(input|output|inout|wire)\b", statement):
            continue
        match = re.fullmatch(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            fail(f"cannot read this statement of {module}: {' '.join(statement.split())[:200]}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            expression = expression.strip()
            if expression.startswith("{"):
                parts = re.findall(r"\\\S+\s|[^,\s{}]+", expression)
            else:
                parts = [expression]
            pins[pin] = [net_name(part) for part in parts]
        cells.append((match.group(1), net_name(match.group(2)), pins))
    return cells


# pin directions of every module in the models and netlists
def read_directions(paths):
    directions = {}
    for path in paths:
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", path.read_text(), re.S | re.M):
            pins = directions.setdefault(name, {})
            for direction, names in re.findall(
                    r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
    return directions


# The flops of a module whose D input depends on a flop or memory of another clock, with the clock port that
# reaches each flop and the clocks that it captures from. The search stops at partition instances.
def crossing_captures(module, directions):
    ports, _, body = read_module(netlists, module)
    cells = read_cells(module, body)
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        if master not in directions:
            fail(f"no model gives the pins of {master}, the master of {name}")
        for pin, nets in pins.items():
            if directions[master].get(pin) == "output":
                for net in nets:
                    if net:
                        driver[net] = (index, pin)

    def is_input(net):
        return ports.get(re.sub(r"\[\d+\]$", "", net), ("",))[0] == "input"

    def clock_of(net):
        start = net
        for _ in range(1000):
            if is_input(net):
                return net
            if net not in driver:
                fail(f"the clock net {start} of {module} has no driver")
            master, name, pins = cells[driver[net][0]]
            inputs = [pin for pin in pins if directions[master].get(pin) == "input"]
            if driver[net][1] == "GCLK":
                net = pins["CLK"][0]
            elif len(inputs) == 1:
                net = pins[inputs[0]][0]
            else:
                fail(f"the clock net {start} of {module} passes {name} ({master}), which is no buffer or gate")
        fail(f"the clock net {start} of {module} does not end")

    def is_flop(master):
        return directions[master].get("CLK") == "input" and directions[master].get("Q") == "output"

    # the search recurses once for each gate between a flop and a D input
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    memory = {}

    def sources(net):
        if net is None or net not in driver:
            return frozenset()
        if net in memory:
            return memory[net]
        memory[net] = frozenset()
        index, pin = driver[net]
        master, name, pins = cells[index]
        if is_flop(master):
            found = {clock_of(pins["CLK"][0])}
        elif master.startswith("RM_IHPSG13"):
            found = {clock_of(pins[pin.split("_")[0] + "_CLK"][0])}
        elif master in modules or pin == "GCLK":
            found = set()
        else:
            found = set()
            for input_pin, nets in pins.items():
                if directions[master].get(input_pin) == "input":
                    for input_net in nets:
                        found |= sources(input_net)
        memory[net] = frozenset(found)
        return memory[net]

    captures = []
    domains = set()
    for master, name, pins in cells:
        if not is_flop(master):
            continue
        clock = clock_of(pins["CLK"][0])
        domains.add(clock)
        others = sources(pins["D"][0]) - {clock}
        if others:
            captures.append((name, master, clock, sorted(others)))
    return captures, domains


netlists = [pathlib.Path(n) for n in args.netlist]
for netlist in netlists:
    if not netlist.is_file():
        fail(f"{netlist} is missing")
ports, instances, top_body = read_module(netlists[:1], args.top)
for port in ("scan_en", "test_mode", "scan_in", "scan_out"):
    if port not in ports:
        fail(f"{args.top} has no port {port}")
width = max(ports["scan_in"][1], 1)
if ports["scan_out"][1] != ports["scan_in"][1]:
    fail("scan_in and scan_out differ in width")

# expected chains by scan input
expected = {}
for chain in read_chains(args.chains):
    missing = [m for m in chain["members"] if m not in instances]
    if missing:
        fail(f"chain {chain['index']} names {missing[0]}, which is not in {netlists[0]}")
    expected[chain["index"]] = chain
for item in args.partition:
    match = re.fullmatch(r"(\w+)=(\d+):(.+)", item)
    if not match:
        fail(f"--partition {item}: expected INSTANCE=OFFSET:CHAINS")
    if match.group(1) not in instances:
        fail(f"no partition instance {match.group(1)} in {netlists[0]}")
    for chain in read_chains(match.group(3)):
        index = int(match.group(2)) + chain["index"]
        if index in expected:
            fail(f"scan_in[{index}] is given to two chains")
        expected[index] = dict(chain, index=index, through=match.group(1))
for index in range(width):
    if index not in expected:
        problems.append(f"scan_out[{index}] is in no chain of the lists")
for index in expected:
    if index >= width:
        fail(f"chain {index} is beyond scan_in[{width - 1}:0]")

clocks = sorted({chain["clock"] for chain in expected.values()})
for clock in clocks:
    if ports.get(clock, ("",))[0] != "input":
        fail(f"clock {clock} of a chain is no input of {args.top}")
held = {}
for item in args.hold:
    port, _, value = item.partition("=")
    if ports.get(port, ("",))[0] != "input" or value not in ("0", "1"):
        fail(f"--hold {item}: expected an input of {args.top} and 0 or 1")
    held[port] = value

cells = work / "cells"
if subprocess.run([sys.executable, str(root / "sim/cell_models.py"), "--noise", str(cells)]).returncode != 0:
    fail("the cell models could not be copied")
directions = read_directions([cells / "sg13g2_stdcell.v", *sram_models, *netlists])
modules = {name for netlist in netlists for name in re.findall(r"^\s*module\s+(\w+)", netlist.read_text(), re.M)}

# Flops that capture from another clock, at this level and in each partition. In shift their D input takes a new
# random value three times a cycle, the last at the rising edge, and no chain may change for it.
captures, domains = crossing_captures(args.top, directions)
disturbed = [("", *capture) for capture in captures]
chained = {("", member) for chain in expected.values() if "through" not in chain for member in chain["members"]}
analysed = {}
for instance in sorted({chain["through"] for chain in expected.values() if "through" in chain}):
    master = re.search(rf"^\s*([\w$]+)\s+{re.escape(instance)}\s*\(", top_body, re.M).group(1)
    if master not in analysed:
        analysed[master] = crossing_captures(master, directions)
    captures, partition_domains = analysed[master]
    domains |= {f"{instance}/{clock}" for clock in partition_domains}
    disturbed += [(instance, *capture) for capture in captures]
    chained |= {(instance, member) for chain in expected.values() if chain.get("through") == instance
                for member in chain["members"]}
if len(domains) > 1 and not disturbed:
    fail("no flop captures from another clock, so no D input is disturbed")


def reference(*parts):
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} " for part in parts if part)


noise = []
listing = []
for instance, name, master, clock, others in disturbed:
    where = f"{instance}/{name}" if instance else name
    listing.append(f"{where} {clock} from {' '.join(others)}")
    if directions[master].get("SCE") != "input":
        problems.append(f"{where} captures from {', '.join(others)} and is no scan flop")
        continue
    if (instance, name) not in chained:
        problems.append(f"{where} captures from {', '.join(others)} and is in no chain, so no output shows its D")
    noise.append(f"      {reference('dut', instance, name)}.noise = $random(seed);")
(work / "crossings.txt").write_text("".join(line + "\n" for line in listing))
groups = {}
for instance, name, master, clock, others in disturbed:
    key = f"on {clock} from {', '.join(others)}"
    groups[key] = groups.get(key, 0) + 1
for key, count in sorted(groups.items()):
    print(f"random D at {count:4d} flops {key}")

# stimulus, a random pattern on each chain
cycles = max(chain["length"] for chain in expected.values()) + 96
generator = random.Random(1)
stimulus = [[generator.randint(0, 1) if index in expected else 0 for index in range(width)]
            for _ in range(cycles)]
(work / "stimulus.txt").write_text(
    "".join("".join(str(row[index]) for index in reversed(range(width))) + "\n" for row in stimulus))

connections = []
for port, (direction, port_width) in ports.items():
    if port in clocks:
        connections.append(f".{port}(clock)")
    elif port == "scan_in":
        connections.append(".scan_in(scan_in)")
    elif port == "scan_out":
        connections.append(".scan_out(scan_out)")
    elif port in ("scan_en", "test_mode"):
        connections.append(f".{port}(1'b1)")
    elif port in held:
        connections.append(f".{port}(1'b{held[port]})")
    elif direction == "input":
        connections.append(f".{port}({max(port_width, 1)}'d0)")
    else:
        connections.append(f".{port}()")

half = args.period / 2
bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'d0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer seed = 1;

  {args.top} dut (
    {(","  + chr(10) + "    ").join(connections)}
  );

  task disturb;
    begin
{chr(10).join(noise)}
    end
  endtask

  // input after the falling edge, strobe just before the rising one
  initial begin
    $readmemb("{work / 'stimulus.txt'}", stimulus);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #({half / 2}) scan_in = stimulus[cycle];
      disturb;
      #({half / 2 - 1}) $display("S %0d %b", cycle, scan_out);
      disturb;
      #1 clock = 1'b1;
      disturb;
      #({half}) clock = 1'b0;
    end
    $display("END");
    $finish;
  end
endmodule
"""
(work / "scan_shift_tb.v").write_text(bench)

binary = work / "scan_shift.vvp"
command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(work / "scan_shift_tb.v"),
           *map(str, netlists), *map(str, sram_models), str(cells / "sg13g2_udp.v"), str(cells / "sg13g2_stdcell.v")]
result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
(work / "compile.log").write_text(result.stdout)
if result.returncode != 0:
    print("\n".join(line for line in result.stdout.splitlines() if "error" in line.lower())[:3000])
    fail(f"iverilog exit code {result.returncode}, see {work / 'compile.log'}")
try:
    result = subprocess.run(["vvp", "-n", str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=args.timeout, cwd=work)
except subprocess.TimeoutExpired:
    fail(f"vvp timed out after {args.timeout} s")
(work / "run.log").write_text(result.stdout)
strobes = {}
for line in result.stdout.splitlines():
    match = re.fullmatch(r"S (\d+) ([01xzXZ]+)", line)
    if match and len(match.group(2)) == width:
        strobes[int(match.group(1))] = match.group(2)[::-1]
if result.returncode != 0 or "END" not in result.stdout.splitlines() or len(strobes) != cycles:
    fail(f"the simulation did not run to its end, see {work / 'run.log'}")


# the output repeats the input delayed by the chain's length
def matches(index, length):
    return all(strobes[cycle][index] == str(stimulus[cycle - length][index]) for cycle in range(length, cycles))


for index in sorted(expected):
    chain = expected[index]
    length = chain["length"]
    where = f" through {chain['through']}" if "through" in chain else ""
    if matches(index, length):
        print(f"pass  chain {index}{where} clock {chain['clock']} length {length}")
        continue
    found = [d for d in range(1, cycles - 32) if matches(index, d)]
    seen = f"shifts as a chain of {found[0]}" if found else "follows no chain length"
    problems.append(f"chain {index}{where} listed with length {length} {seen}")

for problem in problems:
    print(f"FAIL  {problem}")
print(f"SCAN-SHIFT {'FAIL' if problems else 'PASS'} {len(expected)} chains, {cycles} shift cycles, "
      f"random D at {len(noise)} flops that capture from another clock")
sys.exit(1 if problems else 0)
