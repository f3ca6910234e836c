#!/usr/bin/env python3
"""Writes a run-time copy of the kit's cell models in which every flip-flop output has a 100 ps delay, and with
--noise a scan flop whose D input a bench can disturb."""
import argparse
import os
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--noise", action="store_true",
                    help="give each scan flop a reg 'noise' that is XORed into its D input, 0 until a bench sets it")
args = parser.parse_args()
kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
output = pathlib.Path(args.output)
for name in ("sg13g2_stdcell.v", "sg13g2_udp.v"):
    if not (kit / name).is_file():
        sys.exit(f"cell_models: {kit / name} is missing")

# Icarus updates a flop's Q in the same time step as its clock edge, so a flop behind a few clock buffers
# captures its neighbour's new value. The delay keeps Q stable until every clock edge of that time step
# has been seen.
text = (kit / "sg13g2_stdcell.v").read_text()
modules = re.split(r"(?m)^(?=module )", text)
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
