#!/usr/bin/env python3
"""Counts the standard cells of a gate netlist: logic cells, and the buffers, ties, taps and macros beside them."""

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(?!module\s)([A-Za-z_]\w*)\s+(\\\S+|[\w\[\]$.]+)\s*\(", re.M)
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_1$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)\w*_\d+$")
MACRO = re.compile(r"sky130_sram_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[], help="every master must be a MACRO of these")
    args = parser.parse_args()
    if not args.netlist.is_file():
        sys.exit(f"cell_count: {args.netlist} is missing")
    masters = collections.Counter(master for master, _ in INSTANCE.findall(args.netlist.read_text()))
    if not masters:
        sys.exit(f"cell_count: no cell instances found in {args.netlist}")

    # a master that no LEF defines would otherwise be counted as logic
    if args.lef:
        known = set()
        for lef in args.lef:
            if not lef.is_file():
                sys.exit(f"cell_count: {lef} is missing")
            known |= set(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M))
        unknown = sorted(master for master in masters if master not in known)
        if unknown:
            listed = ", ".join(f"{master} ({masters[master]})" for master in unknown[:5])
            sys.exit(f"cell_count: {len(unknown)} masters in {args.netlist} are in no LEF file: {listed}")

    kinds = collections.Counter()
    for master, count in masters.items():
        if MACRO.match(master):
            kinds["macros"] += count
        elif PHYSICAL.match(master):
            kinds["taps and fill"] += count
        elif BUFFER.match(master):
            kinds["buffers"] += count
        elif TIE.match(master):
            kinds["ties"] += count
        else:
            kinds["logic"] += count
    flops = sum(count for master, count in masters.items() if re.search(r"__(dfx|dfr|dfs|dfb|sdf|sedf|edf|dlx|dlr)", master))
    print(f"{args.netlist.name}: {kinds['logic']} logic cells ({flops} registers), {kinds['buffers']} buffers, "
          f"{kinds['ties']} ties, {kinds['taps and fill']} taps and fill, {kinds['macros']} macros")


if __name__ == "__main__":
    main()
