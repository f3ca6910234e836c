#!/usr/bin/env python3
"""Writes the fan-in cones of an ECO's changed registers, taken from the patched RTL's synthesized netlist, as a
Tcl file that flow/patch.tcl reads into the routed database.

A cone runs back from the register's D pin through combinational cells and ends at a register's or a macro's
output, at an input port, or at a cell with no input (a tie). Register names are the same in the synthesized
netlist and the database, so a cone's leaves are named by the driving register and pin, and the database's net on
that pin is used there. Gate and net names of the two netlists are unrelated, so every gate of a cone is copied."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_cone: FAIL: {message}")


def read_liberty(paths):
    """cell -> (pin directions, sequential)"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            end = match.end() - 1
            for k in range(match.end() - 1, len(text)):
                if text[k] == "{":
                    depth += 1
                elif text[k] == "}":
                    depth -= 1
                    if depth == 0:
                        end = k
                        break
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells[name] = (pins, sequential)
    return cells


def read_netlist(path):
    """instances as {name: (master, {pin: net})}, and the input ports"""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(3)
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        high, low, name = declaration.groups()
        if high is None:
            inputs.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                inputs.add(f"{name}[{bit}]")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("input", "output", "wire", "assign", "inout", "reg"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", ports):
            net = (pin.group(2) or "").strip()
            if net.startswith("\\"):
                net = net[1:]
            pins[pin.group(1)] = net
        instances[name] = (master, pins)
    for assign in re.finditer(r"^\s*assign\s+(.*?);", body, re.M):
        fail(f"{path}: assign statements are not handled ({assign.group(1)})")
    return instances, inputs


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file of register instance patterns, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, inputs = read_netlist(args.synth)

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]
    if not patterns:
        fail(f"{args.registers} names no register")

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            fail(f"{args.synth}: {name} is a {master}, which no Liberty file describes")
        directions, _ = cells[master]
        for pin, net in pins.items():
            if directions.get(pin) == "output" and net:
                if net in drivers:
                    fail(f"{args.synth}: net {net} has two drivers")
                drivers[net] = (name, pin)

    changed = []
    for pattern in patterns:
        # * is the only wildcard, so a bus's brackets stand for themselves
        matcher = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")
        found = [name for name, (master, _) in instances.items()
                 if cells[master][1] and matcher.match(name.split("$")[0])]
        if not found:
            fail(f"register pattern {pattern} matches no register of {args.synth}")
        changed += sorted(found)

    # walk each D pin's cone back to its leaves
    cone = []
    seen = set()
    leaves = {}
    net_kind = {}

    def visit(net):
        if net in net_kind:
            return
        if net in inputs:
            net_kind[net] = ("port", net)
            return
        if net not in drivers:
            fail(f"{args.synth}: net {net} in a cone has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if cells[master][1] or master.startswith("RM_IHPSG13"):
            net_kind[net] = ("register", name, pin)
            leaves[net] = (name, pin)
            return
        net_kind[net] = ("new", net)
        if name in seen:
            return
        seen.add(name)
        directions = cells[master][0]
        for input_pin, input_net in pins.items():
            if directions.get(input_pin) == "input":
                if not input_net:
                    fail(f"{args.synth}: {name}/{input_pin} is unconnected")
                visit(input_net)
        cone.append(name)

    targets = []
    for register in changed:
        master, pins = instances[register]
        if "D" not in pins:
            fail(f"{register} ({master}) has no D pin")
        visit(pins["D"])
        targets.append((register, "D", pins["D"]))

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_cone.py from {args.synth}\n")
        out.write(f"# {len(changed)} changed registers, {len(cone)} gates, {len(leaves)} register leaves\n")
        out.write("set cone_cells {\n")
        for name in cone:
            master, pins = instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                kind = net_kind.get(net)
                if kind is None:
                    # the cell's own output
                    kind = ("new", net)
                connections.append(f"{{{pin} {' '.join(tcl_word(part) for part in kind)}}}")
            out.write(f"    {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set cone_targets {\n")
        for register, pin, net in targets:
            kind = net_kind[net]
            out.write(f"    {{{tcl_word(register)} {pin} {{{' '.join(tcl_word(part) for part in kind)}}}}}\n")
        out.write("}\n")
    print(f"eco_cone: {len(changed)} registers, {len(cone)} gates to copy, {len(leaves)} register leaves, "
          f"{sum(1 for k in net_kind.values() if k[0] == 'port')} port leaves")


if __name__ == "__main__":
    main()
