#!/usr/bin/env python3
"""Compares the layout results of two build folders, such as a release build and a later rebuild of the same
commit's stages: netlists, DEF, each ECO round's misses and the scan chains byte for byte, SPEF without its
*DATE line, and GDS with the time stamps of its BGNLIB and BGNSTR records set to zero. Exits 1 when a file
differs or is missing in either folder."""
import argparse
import pathlib
import struct
import sys

LEVEL_FILES = ["synth.v", "place.v", "final.v", "final.def", "route.misses", "eco.rounds", "eco.misses",
               "scan.chains", "final.gds", "final.slow.spef", "final.typ.spef", "final.fast.spef"]
VIEW_FILES = ["abstract/bbm_channel.lef", "abstract/bbm_channel_slow.lib", "abstract/bbm_channel_typ.lib",
              "abstract/bbm_channel_fast.lib"]


def gds_without_times(data):
    out = bytearray(data)
    position = 0
    while position + 4 <= len(out):
        length, kind = struct.unpack(">HH", out[position:position + 4])
        if length < 4:
            raise ValueError(f"record of length {length} at byte {position}")
        # BGNLIB (0x0102) and BGNSTR (0x0502) hold two dates of six 16-bit fields each
        if kind in (0x0102, 0x0502):
            out[position + 4:position + length] = bytes(length - 4)
        position += length
    return bytes(out)


def content(path):
    data = path.read_bytes()
    if path.suffix == ".spef":
        return b"".join(line for line in data.splitlines(keepends=True) if not line.startswith(b"*DATE"))
    if path.suffix == ".gds":
        return gds_without_times(data)
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--levels", nargs="+", default=["bbm_channel", "bbm_top"])
    args = parser.parse_args()

    failures = 0
    compared = 0
    for level in args.levels:
        names = list(LEVEL_FILES)
        reference_level = pathlib.Path(args.reference) / level
        names += sorted(p.name for p in reference_level.glob("eco[0-9]*.misses"))
        if level == "bbm_channel":
            names += VIEW_FILES
        for name in names:
            a = reference_level / name
            b = pathlib.Path(args.candidate) / level / name
            if not a.exists() or not b.exists():
                print(f"FAIL  {level}/{name} is missing in {args.reference if not a.exists() else args.candidate}")
                failures += 1
                continue
            same = content(a) == content(b)
            compared += 1
            exact = a.read_bytes() == b.read_bytes()
            note = "" if exact or not same else " (time stamps aside)"
            print(f"{'same' if same else 'FAIL'}  {level}/{name}{note}")
            failures += not same
    print(f"compare_builds: {compared} files compared, {failures} differ or are missing")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
