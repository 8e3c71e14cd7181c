#!/usr/bin/env python3
"""Counts the standard cells of a gate netlist: logic cells, and the buffers, ties, taps and macros beside them."""

import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\(", re.M)
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_1$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)\w*_\d+$")
MACRO = re.compile(r"sky130_sram_")


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        sys.exit("usage: cell_count.py NETLIST.v")
    masters = collections.Counter(master for master, _ in INSTANCE.findall(Path(sys.argv[1]).read_text()))
    if not masters:
        sys.exit(f"cell_count: no cell instances found in {sys.argv[1]}")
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
    flops = sum(count for master, count in masters.items() if re.search(r"__(dfx|dfr|dfs|dfb|sdf|edf|dlx|dlr)", master))
    print(f"{Path(sys.argv[1]).name}: {kinds['logic']} logic cells ({flops} registers), {kinds['buffers']} buffers, "
          f"{kinds['ties']} ties, {kinds['taps and fill']} taps and fill, {kinds['macros']} macros")


if __name__ == "__main__":
    main()
