#!/usr/bin/env python3
"""Writes a run-time copy of the kit's cell models in which every flip-flop output has a 100 ps delay."""
import os
import pathlib
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: cell_models.py OUTPUT_DIR")
kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
output = pathlib.Path(sys.argv[1])
for name in ("sg13g2_stdcell.v", "sg13g2_udp.v"):
    if not (kit / name).is_file():
        sys.exit(f"cell_models: {kit / name} is missing")

# Icarus updates a flop's Q in the same time step as its clock edge, so a flop behind a few clock buffers
# captures its neighbour's new value. The delay keeps Q stable until every clock edge of that time step
# has been seen.
text = (kit / "sg13g2_stdcell.v").read_text()
modules = re.split(r"(?m)^(?=module )", text)
flops = 0
for index, module in enumerate(modules):
    if not re.search(r"\bihp_dff", module):
        continue
    name = re.match(r"module (\w+)", module).group(1)
    delayed, count = re.subn(r"(?m)^(\s*)buf \((Q|Q_N),", r"\1buf #(0.1) (\2,", module)
    if count == 0:
        sys.exit(f"cell_models: no output buffer found in {name}")
    modules[index] = delayed
    flops += 1
if flops == 0:
    sys.exit("cell_models: no flip-flop found in the kit's models")

output.mkdir(parents=True, exist_ok=True)
(output / "sg13g2_stdcell.v").write_text("".join(modules))
(output / "sg13g2_udp.v").write_text((kit / "sg13g2_udp.v").read_text())
print(f"cell_models: {flops} flip-flop cells with a delayed output in {output}")
