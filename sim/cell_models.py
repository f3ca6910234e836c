#!/usr/bin/env python3
"""Writes a run-time copy of the kit's cell models in which every flip-flop output has a 100 ps delay, and with
--noise a scan flop whose D input a bench can disturb. With --verilator the copy is a two-state one for Verilator
instead, whose flops are always blocks with nonblocking assignments and which has no specify blocks."""
import argparse
import os
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("output")
variant = parser.add_mutually_exclusive_group()
variant.add_argument("--noise", action="store_true",
                     help="give each scan flop a reg 'noise' that is XORed into its D input, 0 until a bench sets it")
variant.add_argument("--verilator", action="store_true",
                     help="write flops as always blocks and drop the timing checks, for a faster Verilator build")
args = parser.parse_args()
kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
output = pathlib.Path(args.output)
for name in ("sg13g2_stdcell.v", "sg13g2_udp.v"):
    if not (kit / name).is_file():
        sys.exit(f"cell_models: {kit / name} is missing")


# Verilator evaluates most of a netlist of the kit's flop primitives in its active region, and the 100 ps delay
# turns each flop output change into a timed event. Without the delay the primitives race in Verilator too. Here a
# flop is an always block whose nonblocking assignment lands after every process of its edge has sampled, as in
# RTL, so it needs no delay. Verilator drives only the delayed pins of setuphold checks, so with the specify
# blocks gone each delayed pin is driven from its own pin.
def verilator_copy(modules):
    def flop(match):
        indent, state, clock, data, reset = match.groups()
        return (f"{indent}reg {state}_state;\n"
                f"{indent}always @(posedge {clock} or posedge {reset})\n"
                f"{indent}\tif ({reset})\n"
                f"{indent}\t\t{state}_state <= 1'b0;\n"
                f"{indent}\telse\n"
                f"{indent}\t\t{state}_state <= {data};\n"
                f"{indent}assign {state} = {state}_state;")

    def multiplexer(match):
        indent, output, low, high, select = match.groups()
        return f"{indent}assign {output} = {select} ? {high} : {low};"

    converted = 0
    dropped = []
    for index, module in enumerate(modules):
        header = re.match(r"module (\w+)", module)
        if not header:
            continue
        name = header.group(1)

        # A flop with set and reset keeps the kit's primitive, whose release order an always block would not
        # follow. It is left out, so that a netlist which uses it fails to build instead of racing.
        if re.search(r"(?m)^\s*ihp_dff_(?!r \()\w+ \(", module):
            modules[index] = module[module.index("\nendmodule") + len("\nendmodule"):]
            dropped.append(name)
            continue

        pins = sorted(set(re.findall(r"\bdelayed_(\w+)\b", module)))
        module = re.sub(r"(?ms)^[ \t]*specify\b.*?^[ \t]*endspecify\b[^\n]*\n", "", module)
        if "specify" in module:
            sys.exit(f"cell_models: a specify block is left in {name}")
        if pins:
            module, count = re.subn(
                r"(?m)^([ \t]*)wire delayed_\w+(, delayed_\w+)*;",
                lambda match: match.group(0) + "".join(f"\n{match.group(1)}assign delayed_{pin} = {pin};"
                                                       for pin in pins),
                module, count=1)
            if count != 1:
                sys.exit(f"cell_models: no declaration of the delayed pins found in {name}")
        module, flops_here = re.subn(r"(?m)^([ \t]*)ihp_dff_r \((\w+), \w+, (\w+), (\w+), (\w+), \w+\);", flop, module)
        module = re.sub(r"(?m)^([ \t]*)ihp_mux2 \((\w+), (\w+), (\w+), (\w+)\);", multiplexer, module)
        if re.search(r"\bihp_(dff|mux2)\w* \(", module):
            sys.exit(f"cell_models: a flop or multiplexer primitive of {name} is left unconverted")
        converted += flops_here
        modules[index] = module
    if converted == 0:
        sys.exit("cell_models: no flip-flop converted in the kit's models")
    output.mkdir(parents=True, exist_ok=True)
    (output / "sg13g2_stdcell.v").write_text("".join(modules))
    (output / "sg13g2_udp.v").write_text((kit / "sg13g2_udp.v").read_text())
    print(f"cell_models: {converted} flip-flop cells as always blocks, no timing checks, "
          f"{', '.join(dropped) or 'no cell'} left out, in {output}")


text = (kit / "sg13g2_stdcell.v").read_text()
modules = re.split(r"(?m)^(?=module )", text)
if args.verilator:
    verilator_copy(modules)
    sys.exit()

# Icarus updates a flop's Q in the same time step as its clock edge, so a flop behind a few clock buffers
# captures its neighbour's new value. The delay keeps Q stable until every clock edge of that time step
# has been seen.
flops = 0
scan_flops = 0
for index, module in enumerate(modules):
    if not re.search(r"\bihp_dff", module):
        continue
    name = re.match(r"module (\w+)", module).group(1)
    delayed, count = re.subn(r"(?m)^(\s*)buf \((Q|Q_N),", r"\1buf #(0.1) (\2,", module)
    if count == 0:
        sys.exit(f"cell_models: no output buffer found in {name}")

    # The noise goes in behind the port, where the D net of one instance is its own. A force on the port or on
    # delayed_D would reach every load of the net, the next flop of a chain among them.
    if args.noise and "SCD" in re.search(r"\(([^)]*)\)", module).group(1):
        delayed, count = re.subn(
            r"(?m)^([ \t]*)ihp_mux2 \(int_fwire_d, delayed_D, delayed_SCD, delayed_SCE\);",
            r"\1reg noise = 1'b0;\n\1wire noisy_D;\n\1xor (noisy_D, delayed_D, noise);\n"
            r"\1ihp_mux2 (int_fwire_d, noisy_D, delayed_SCD, delayed_SCE);", delayed)
        if count != 1:
            sys.exit(f"cell_models: no scan multiplexer found in {name}")
        scan_flops += 1
    modules[index] = delayed
    flops += 1
if flops == 0:
    sys.exit("cell_models: no flip-flop found in the kit's models")
if args.noise and scan_flops == 0:
    sys.exit("cell_models: no scan flip-flop found in the kit's models")

output.mkdir(parents=True, exist_ok=True)
(output / "sg13g2_stdcell.v").write_text("".join(modules))
(output / "sg13g2_udp.v").write_text((kit / "sg13g2_udp.v").read_text())
noise = f", {scan_flops} of them scan flops with a noise input on D" if args.noise else ""
print(f"cell_models: {flops} flip-flop cells with a delayed output{noise} in {output}")
