#!/usr/bin/env python3
"""Four-state reset simulation of bbm_top in Icarus, on the RTL or on the netlists of both levels."""
import argparse
import os
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--rtl", action="store_true", help="the sources of rtl/files_channel.f and rtl/files_top.f")
source.add_argument("--netlist", action="append", help="a netlist, once for each level")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                    help="simulate COPY in place of the RTL file FILE")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
sram = kit / "sg13g2_sram/verilog"
sram_models = [sram / f"RM_IHPSG13_{name}.v" for name in (
    "1P_1024x32_c2_bm_bist", "1P_256x32_c2_bm_bist", "1P_512x16_c2_bm_bist", "2P_512x32_c2_bm_bist",
    "1P_core_behavioral_bm_bist", "2P_core_behavioral_bm_bist_ideal")]


def fail(message):
    print(f"RESET-X FAIL {message}")
    sys.exit(1)


def read_list(name):
    entries = []
    for line in (root / name).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line and line not in entries:
            entries.append(line)
    return entries


# Icarus reads neither the RTL's packed arrays of vectors under a variable index nor 'inside', so the RTL is
# simulated as Yosys elaborates it, with its word-level cells and no optimization. Its multiplexers give X for
# an unknown select where the RTL's if would take the else branch, so this copy errs towards X.
def elaborate(files):
    netlist = work / "rtl.v"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / f"sg13g2_sram/lib/RM_IHPSG13_{name}_typ_1p20V_25C.lib" for name in (
        "2P_512x32_c2_bm_bist", "1P_512x16_c2_bm_bist", "1P_1024x32_c2_bm_bist", "1P_256x32_c2_bm_bist")]
    for path in libraries + files:
        if not path.is_file():
            fail(f"{path} is missing")
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_slang --threads 3 --top bbm_top {' '.join(map(str, files))}",
               "hierarchy -check -top bbm_top",
               "bwmuxmap",
               f"write_verilog -noattr {netlist}"]
    log = work / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"yosys exit code {result.returncode}, see {log}")
    return netlist


replacements = {}
for item in args.replace:
    original, _, copy = item.partition("=")
    if not (root / original).is_file() or not (root / copy).is_file():
        fail(f"--replace {item}: both files must exist")
    replacements[original] = copy

if args.rtl:
    files = read_list("rtl/files_channel.f") + [f for f in read_list("rtl/files_top.f")
                                                if f not in read_list("rtl/files_channel.f")]
    unused = set(replacements) - set(files)
    if unused:
        fail(f"{', '.join(sorted(unused))} is not in the file lists")
    design = [elaborate([root / replacements.get(f, f) for f in files])]
else:
    design = [pathlib.Path(n) for n in args.netlist]
    for netlist in design:
        if not netlist.is_file():
            fail(f"{netlist} is missing")

for model in sram_models:
    if not model.is_file():
        fail(f"{model} is missing")
cells = work / "cells"
if subprocess.run([sys.executable, str(root / "sim/cell_models.py"), str(cells)]).returncode != 0:
    fail("the cell models could not be copied")

binary = work / "reset_x.vvp"
compile_log = work / "compile.log"
command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_x_tb", str(root / "sim/reset_x_tb.sv"),
           *map(str, design), *map(str, sram_models), str(cells / "sg13g2_udp.v"), str(cells / "sg13g2_stdcell.v")]
result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
compile_log.write_text(result.stdout)
if result.returncode != 0:
    print("\n".join(line for line in result.stdout.splitlines() if "error" in line.lower())[:3000])
    fail(f"iverilog exit code {result.returncode}, see {compile_log}")

run_log = work / "run.log"
try:
    result = subprocess.run(["vvp", "-n", str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout, cwd=work)
except subprocess.TimeoutExpired:
    fail(f"vvp timed out after {args.timeout} s")
run_log.write_text(result.stdout)
lines = [line for line in result.stdout.splitlines() if line.startswith(("RESET-X", "- "))]
print("\n".join(lines))
if result.returncode != 0:
    fail(f"vvp exit code {result.returncode}, see {run_log}")
if not lines or not lines[-1].startswith("RESET-X"):
    fail(f"the simulation gave no result, see {run_log}")
if lines[-1] != "RESET-X PASS":
    sys.exit(1)
