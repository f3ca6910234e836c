"""Writes the clock plan's tables, as an include of the Clock trunk chapter, from the reports of make clock-tree."""
import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
REGIONS = ["map", "u_chan0", "u_chan1", "u_chan2", "u_chan3"]
PARTITIONS = REGIONS[1:]

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True, type=Path, help="the folder of make clock-tree's reports")
parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the top's DEF, for stage locations")
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--note", default="", help="a further reason why the run is a development run")
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def number(text):
    return float(text)


def read_lines(path):
    if not path.is_file():
        fail(f"missing report {path}")
    return path.read_text().splitlines()


# clock.MODE.CORNER.rpt: header, judged figures, latency of each clock's registers
FIGURE = re.compile(r"^(\S+ \S+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s{2}(.*)$")
LATENCY = re.compile(r"^(\S+) registers\s+(\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")


def read_clock(path):
    lines = read_lines(path)
    found = {"figures": {}, "latency": {}, "inputs": {}}
    for line in lines:
        if not line.strip() or line.startswith("figure ") or line.startswith("latency "):
            continue
        if line.startswith("clock tree of bbm_top") or line.startswith("sinks ") or line.startswith("clock-path slew:"):
            continue
        if line.startswith("netlists "):
            found["inputs"]["netlists"] = [name.strip() for name in line[len("netlists "):].split(",")]
            continue
        if line.startswith("parasitics "):
            found["inputs"]["parasitics"] = re.findall(r"(\S+\.spef)", line)
            continue
        match = LATENCY.match(line)
        if match:
            clock, group, count, early, mean, late = match.groups()
            found["latency"][(clock, group)] = (int(count), number(early), number(mean), number(late))
            continue
        match = FIGURE.match(line)
        if match:
            figure, group, value, bar, where = match.groups()
            found["figures"][(figure, group)] = (number(value), number(bar), where)
            continue
        fail(f"{path}: line not understood: {line}")
    for key in [("CLK_CORE insertion", "all"), ("CLK_CORE skew", "all"), ("trunk spread", "gates"),
                ("gated CLK_CORE", "share")] + [("CLK_FL insertion", p) for p in PARTITIONS] + \
            [("CLK_FL skew", p) for p in PARTITIONS]:
        if key not in found["figures"]:
            fail(f"{path}: no row for {' '.join(key)}")
    for clock in ["CLK_CORE", "CLK_FL", "PCLK"]:
        if (clock, "all") not in found["latency"]:
            fail(f"{path}: no latency of the {clock} registers")
    if len(found["inputs"].get("netlists", [])) != 2 or len(found["inputs"].get("parasitics", [])) != 2:
        fail(f"{path}: the netlists and parasitics that it was measured on are not named")
    return found


# trunk.MODE.CORNER.rpt: the regional gates' arrivals and the stages on the way to each
GATE_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)$")
STAGE_ROW = re.compile(r"^  (\S+)\s+(\S+)\s+(-?\d+\.\d+)$")


def read_trunk(path):
    lines = read_lines(path)
    gates, paths, spread = {}, {}, None
    current = None
    for line in lines:
        if not line.strip() or line.startswith("CLK_CORE trunk,") or line.startswith("parasitics ") or \
                line.startswith("region "):
            continue
        match = re.match(r"^spread of the arrivals (\d+\.\d+) ns late, (\d+\.\d+) ns early$", line)
        if match:
            spread = (number(match.group(1)), number(match.group(2)))
            continue
        match = re.match(r"^path to the (\S+) gate$", line)
        if match:
            current = match.group(1)
            paths[current] = []
            continue
        match = STAGE_ROW.match(line)
        if match and current is not None:
            paths[current].append((match.group(1), match.group(2), number(match.group(3))))
            continue
        match = GATE_ROW.match(line)
        if match and current is None:
            region, gate, late, early, sinks = match.groups()
            gates[region] = (gate, number(late), number(early), int(sinks))
            continue
        fail(f"{path}: line not understood: {line}")
    if sorted(gates) != REGIONS or sorted(paths) != REGIONS or spread is None:
        fail(f"{path}: the trunk plan does not list the five regional gates, their paths and their spread")
    return gates, paths, spread


# gates.MODE.CORNER.rpt: every clock gate with its arrival and the slack of its enable
def read_gates(path):
    lines = read_lines(path)
    gates = {}
    for line in lines:
        if not line.strip() or line.startswith("clock gates,") or line.startswith("parasitics ") or \
                line.startswith("clock "):
            continue
        words = line.split()
        if len(words) != 9 or words[0] not in ("CLK_CORE", "CLK_FL"):
            fail(f"{path}: line not understood: {line}")
        clock, region, gate, late, early, sinks, setup, hold, launch = words
        if setup == "none" or hold == "none":
            fail(f"{path}: the enable of {gate} is not timed")
        gates[(clock, region)] = (gate, number(late), number(early), int(sinks), number(setup), number(hold), launch)
    expected = [("CLK_CORE", region) for region in REGIONS] + [("CLK_FL", region) for region in PARTITIONS]
    if sorted(gates) != sorted(expected):
        fail(f"{path}: gates {sorted(gates)}, not the five CLK_CORE gates and the four CLK_FL gates")
    return gates


def verdict(path):
    lines = [line for line in read_lines(path) if line.startswith(("PASS:", "FAIL:", "NOT JUDGED"))]
    return lines[-1] if lines else f"no verdict in {path}"


# locations of instances and of the clock port in the top's DEF, in um
def read_def(path, names):
    if not path.is_file():
        fail(f"missing DEF {path}")
    locations = {}
    units = None
    section = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith(("COMPONENTS ", "PINS ")):
                section = line.split()[0]
                pin = None
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in names:
                        locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "PINS":
                match = re.match(r"^\s*- (\S+) ", line)
                if match:
                    pin = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin in names:
                    locations[pin] = (int(match.group(1)) / units, int(match.group(2)) / units)
    if units is None:
        fail(f"{path} has no UNITS line")
    missing = sorted(set(names) - set(locations))
    if missing:
        fail(f"{path} does not place {', '.join(missing)}")
    return locations


def git(*words):
    done = subprocess.run(["git", *words], cwd=root, capture_output=True, text=True)
    if done.returncode:
        fail(f"git {' '.join(words)}: {done.stderr.strip()}")
    return done.stdout


def short_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def when(path):
    return datetime.datetime.fromtimestamp(Path(path).stat().st_mtime, datetime.timezone.utc).strftime(
        "%Y-%m-%d %H:%M UTC")


# reports of every session
clock, trunk, gates, verdicts = {}, {}, {}, {}
for mode in MODES:
    for corner in CORNERS:
        key = (mode, corner)
        clock[key] = read_clock(args.flat / f"clock.{mode}.{corner}.rpt")
        trunk[key] = read_trunk(args.flat / f"trunk.{mode}.{corner}.rpt")
        gates[key] = read_gates(args.flat / f"gates.{mode}.{corner}.rpt")
        verdicts[key] = verdict(args.flat / f"clock.{mode}.{corner}.log")

# one pair of netlists throughout, each older than every report read from it
netlists = clock[("func", "slow")]["inputs"]["netlists"]
reasons = []
for key, found in clock.items():
    if found["inputs"]["netlists"] != netlists:
        fail(f"the sessions were run on different netlists: {found['inputs']['netlists']} and {netlists}")
for netlist in netlists:
    if not Path(netlist).is_file():
        fail(f"the netlist {netlist} of the reports is gone")
    for mode in MODES:
        for corner in CORNERS:
            if Path(netlist).stat().st_mtime > (args.flat / f"clock.{mode}.{corner}.rpt").stat().st_mtime:
                fail(f"{netlist} is newer than the reports of mode {mode}, corner {corner}")
    stamp = Path(netlist).parent / "final.stamp"
    if not stamp.is_file():
        reasons.append(f"{netlist} is not in a folder of the flow, which would hold its stage's stamp")
    elif stamp.stat().st_mtime > Path(netlist).stat().st_mtime:
        reasons.append(f"{netlist} is older than its stage's stamp, so it was not made from this checkout's "
                       f"scripts and inputs")

# parasitics of each corner, top first as the reports name them
for level in range(2):
    slow = clock[("func", "slow")]["inputs"]["parasitics"][level]
    fast = clock[("func", "fast")]["inputs"]["parasitics"][level]
    if short_hash(slow) == short_hash(fast):
        reasons.append(f"{fast} has the same content as {slow}, so the fast corner's figures rest on the slow "
                       f"corner's parasitics")

commit = git("rev-parse", "--short=12", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
if changed:
    reasons.append(f"the working tree had {len(changed)} changed or untracked {'file' if len(changed) == 1 else 'files'}")
if args.note:
    reasons.append(args.note)

names = set()
for paths in trunk[("func", "slow")][1].values():
    names.update(stage.split("/")[0] if stage != "clk_core" else stage for stage, _, _ in paths)
locations = read_def(args.def_file, names)

out = []


def table(title, header, rows, widths=None):
    out.append(f".. list-table:: {title}")
    out.append("   :header-rows: 1")
    if widths:
        out.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    out.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            out.append(f"   {'*' if index == 0 else ' '} - {cell}" if str(cell) != "" else
                       f"   {'*' if index == 0 else ' '} -")
    out.append("")


def ns(value):
    return f"{value:.3f}"


def literal(text):
    return f"``{text}``"


# source and standing of the figures
out.append(f".. generated by make clock-plan (scripts/clock_plan.py) at commit {commit}"
           f"{', working tree with uncommitted changes' if changed else ''}; do not edit")
out.append("")
sources = ", ".join(f"{literal(netlist)} (SHA-256 {short_hash(netlist)}, {when(netlist)})" for netlist in netlists)
out.append(f"The tables below were written by ``make clock-plan`` at commit {commit} from the reports of "
           f"``make clock-tree`` on the netlists {sources}, with the parasitics that each table names by corner.")
out.append("")
if reasons:
    out.append(".. note::")
    out.append("")
    out.append("   These figures come from a development run and are not release figures:")
    out.append("")
    for reason in reasons:
        out.append(f"   * {reason}")
    out.append("")
failed = {key: text for key, text in verdicts.items() if not text.startswith("PASS")}
if failed:
    out.append("The clock check did not pass in every session:")
    out.append("")
    for (mode, corner), text in failed.items():
        out.append(f"* mode {mode}, corner {corner}: {text}")
    out.append("")

# trunk stages, in the order of the paths from the map gate to the gate of u_chan3
slow_paths = trunk[("func", "slow")][1]
fast_paths = trunk[("func", "fast")][1]
order, served = [], {}
for region in REGIONS:
    for stage, cell, _ in slow_paths[region]:
        if stage not in served:
            order.append((stage, cell))
            served[stage] = []
        served[stage].append(region)
fast_arrival = {stage: arrival for region in REGIONS for stage, _, arrival in fast_paths[region]}
slow_arrival = {stage: arrival for region in REGIONS for stage, _, arrival in slow_paths[region]}
rows = []
previous = {}
for stage, cell in order:
    instance = stage.split("/")[0]
    x, y = locations[instance]
    region = served[stage][0]
    path = [name for name, _, _ in slow_paths[region]]
    index = path.index(stage)
    distance = ""
    if index:
        px, py = locations[path[index - 1].split("/")[0]]
        distance = f"{abs(x - px) + abs(y - py):.0f}"
    regions = "all" if served[stage] == REGIONS else ", ".join(served[stage])
    rows.append([literal(stage), "port" if cell == "port" else literal(cell), f"{x:.2f}, {y:.2f}", distance,
                 ns(slow_arrival[stage]), ns(fast_arrival[stage]), regions])
table("CLK_CORE trunk stages, lower left of each cell and late arrival at its output, functional mode",
      ["Pin", "Cell", "Location (um)", "Distance from the stage before (um)", "Slow (ns)", "Fast (ns)", "Gates"],
      rows, [30, 16, 16, 12, 8, 8, 14])

# arrivals at the regional gates and their spread
for mode in MODES:
    rows = []
    for region in REGIONS:
        gate = trunk[(mode, "slow")][0][region]
        row = [region, literal(gate[0])]
        for corner in CORNERS:
            _, late, early, _ = trunk[(mode, corner)][0][region]
            row += [ns(late), ns(early)]
        row.append(str(gate[3]))
        rows.append(row)
    row = ["spread", "limit 0.150 ns"]
    for corner in CORNERS:
        late, early = trunk[(mode, corner)][2]
        row += [ns(late), ns(early)]
    rows.append(row + [""])
    table(f"Arrival at the CLK input of each regional gate, {mode} mode",
          ["Region", "Gate", "Slow late (ns)", "Slow early (ns)", "Fast late (ns)", "Fast early (ns)", "Sinks behind"],
          rows, [10, 34, 10, 10, 10, 10, 8])

# CLK_CORE over both levels
rows = []
for mode in MODES:
    for corner in CORNERS:
        figures = clock[(mode, corner)]["figures"]
        insertion = figures[("CLK_CORE insertion", "all")]
        skew = figures[("CLK_CORE skew", "all")]
        rows.append([mode, corner, ns(insertion[0]), literal(insertion[2].removesuffix("/CLK")), ns(skew[0])])
first = clock[("func", "slow")]["figures"]
table(f"CLK_CORE insertion (limit {first[('CLK_CORE insertion', 'all')][1]:.1f} ns) and skew (limit "
      f"{first[('CLK_CORE skew', 'all')][1]:.1f} ns) over every sink of both levels",
      ["Mode", "Corner", "Insertion (ns)", "Latest sink", "Skew (ns)"], rows, [8, 8, 10, 50, 10])

# CLK_FL within each partition
rows = []
for partition in PARTITIONS:
    for mode in MODES:
        for corner in CORNERS:
            figures = clock[(mode, corner)]["figures"]
            rows.append([partition, mode, corner, ns(figures[("CLK_FL insertion", partition)][0]),
                         ns(figures[("CLK_FL skew", partition)][0])])
table(f"CLK_FL insertion (limit {first[('CLK_FL insertion', 'u_chan0')][1]:.1f} ns) and skew within each partition "
      f"(limit {first[('CLK_FL skew', 'u_chan0')][1]:.1f} ns)",
      ["Partition", "Mode", "Corner", "Insertion (ns)", "Skew (ns)"], rows)

# CLK_FL gates
rows = []
for partition in PARTITIONS:
    gate = gates[("func", "slow")][("CLK_FL", partition)]
    row = [partition, literal(gate[0])]
    for corner in CORNERS:
        found = gates[("func", corner)][("CLK_FL", partition)]
        row += [ns(found[1]), ns(found[2])]
    rows.append(row + [str(gate[3]), literal(gate[6])])
table("CLK_FL gates, arrival at the CLK input in the functional mode",
      ["Partition", "Gate", "Slow late (ns)", "Slow early (ns)", "Fast late (ns)", "Fast early (ns)", "Sinks behind",
       "Enable register"], rows, [8, 30, 8, 8, 8, 8, 7, 30])

# enable slack of every gate
for mode in MODES:
    rows = []
    for name, regions in [("CLK_CORE", REGIONS), ("CLK_FL", PARTITIONS)]:
        for region in regions:
            gate = gates[(mode, "slow")][(name, region)]
            row = [name, region, literal(gate[6])]
            for corner in CORNERS:
                found = gates[(mode, corner)][(name, region)]
                row += [ns(found[4]), ns(found[5])]
            rows.append(row)
    table(f"Slack of each gate's enable, {mode} mode",
          ["Clock", "Region", "Enable register", "Slow setup (ns)", "Slow hold (ns)", "Fast setup (ns)",
           "Fast hold (ns)"], rows, [8, 8, 40, 9, 9, 9, 9])

# gated share, which the clock network alone decides, so every session must agree
shares = {key: found["figures"][("gated CLK_CORE", "share")] for key, found in clock.items()}
if len({(value, where) for value, _, where in shares.values()}) != 1:
    fail(f"the sessions count different gated shares: {shares}")
share, bar, where = shares[("func", "slow")]
match = re.match(r"^(\d+) of (\d+) registers$", where)
if not match:
    fail(f"gated share not understood: {where}")
table("CLK_CORE registers behind a regional gate, both levels, SRAM clock pins not counted",
      ["Registers", "Behind a regional gate", "Share", "Limit"],
      [[match.group(2), match.group(1), f"{share:.1f}%", f"at least {bar:.0f}%"]])

# latency of each clock's registers from its port
rows = []
for name in ["CLK_CORE", "CLK_FL", "PCLK"]:
    for mode in MODES:
        for corner in CORNERS:
            count, early, mean, late = clock[(mode, corner)]["latency"][(name, "all")]
            rows.append([name, mode, corner, str(count), ns(early), ns(mean), ns(late)])
table("Latency of each clock's registers from its port, both levels",
      ["Clock", "Mode", "Corner", "Registers", "Earliest, early (ns)", "Mean (ns)", "Latest, late (ns)"], rows)

parasitics = {corner: ", ".join(literal(name) for name in clock[("func", corner)]["inputs"]["parasitics"])
              for corner in CORNERS}
out.append(f"Parasitics: {parasitics['slow']} at the slow corner, and {parasitics['fast']} at the fast corner.")

args.out.write_text("\n".join(out).rstrip() + "\n")
print(f"{args.out}: {len(reasons)} reasons for a development run, {len(failed)} sessions without a pass")
