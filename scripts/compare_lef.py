#!/usr/bin/env python3
"""Compares the pins and obstructions of a macro in two LEF files: size, each pin's direction, use and port
shapes, and the obstruction shapes by layer. Exits 1 and lists the differences when any part differs or is
missing."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[pin.group(1)] = shapes(pin.group(2))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not pins:
        fail(f"{path}: macro {name} has no PIN")
    if not obstruction:
        fail(f"{path}: macro {name} has no OBS")
    return size.group(1).split(), pins, shapes(obstruction.group(1))


def shapes(text):
    """the statements of a PIN or OBS block, with each layer's rectangles sorted"""
    items = []
    layer = None
    for statement in re.split(r";", text):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            items.append((layer, words[0], tuple(round(float(v), 4) for v in words[1:] if v != "MASK")))
        elif words[0] in ("PORT", "END"):
            continue
        else:
            items.append((None, words[0], tuple(words[1:])))
    return sorted(items, key=str)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="bbm_channel")
    args = parser.parse_args()

    size_a, pins_a, obs_a = read_macro(args.reference, args.macro)
    size_b, pins_b, obs_b = read_macro(args.candidate, args.macro)
    differences = []
    if size_a != size_b:
        differences.append(f"SIZE {' '.join(size_a)} against {' '.join(size_b)}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            differences.append(f"pin {name} is missing from {args.candidate}")
        elif name not in pins_a:
            differences.append(f"pin {name} is new in {args.candidate}")
        elif pins_a[name] != pins_b[name]:
            differences.append(f"pin {name} differs")
    if obs_a != obs_b:
        only_a = len(set(obs_a) - set(obs_b))
        only_b = len(set(obs_b) - set(obs_a))
        differences.append(f"obstructions differ: {only_a} shapes only in the reference, {only_b} only in the candidate")
    for line in differences[:40]:
        print(f"  {line}")
    if differences:
        fail(f"{len(differences)} differences between {args.reference} and {args.candidate}")
    print(f"compare_lef: {args.macro} has the same size, {len(pins_a)} pins and {len(obs_a)} obstruction shapes "
          f"in {args.reference} and {args.candidate}")


if __name__ == "__main__":
    main()
