#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets.

Utilization at the floorplan, the 4:1 outline, macro rows, columns, orientations and keep-outs, pin
sides, routing and supply layers, and, once the netlist holds scan flops, eight chains balanced within
one flop.
"""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
# the outline fixed at RTL freeze, which later RTL fills at a higher utilization
FROZEN_DIE = (4961.28, 1240.32)
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
CHAINS = 8
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYERS = {"met1", "met4", "met5"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv)\w*_\d+$")
LOCKUP = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s\w*df\w*_\d+$|sky130_fd_sc_hd__sdf\w*_\d+$")
EPSILON = 0.001
EDGE = 2.0


def tcl_settings(paths):
    """Values of plain 'set NAME VALUE' lines; braced values may run over several lines."""
    values = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
            value = match.group(2)
            values[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return values


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def words(text):
    return [braced or plain for braced, plain in tcl_list(text)]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    if not sizes:
        sys.exit("check_floorplan: no cell sizes in the LEF files")
    return sizes


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        self.rows = [(float(x) / self.dbu, float(y) / self.dbu, int(count), float(step) / self.dbu)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", match.group(2))
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(2))
            self.pins[match.group(1)] = (layer.group(1) if layer else None,
                                         (float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu) if place else None)
        self.blockages = []
        for entry in self.section(text, "BLOCKAGES").split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if box:
                    self.blockages.append(("SOFT" in entry, [float(v) / self.dbu for v in box.groups()]))
        # vias are written with a width of 0, and the patches of via stacks as DRCFILL
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+[1-9]\d*\s+\+\s+SHAPE\s+(?!DRCFILL)",
                                             self.section(text, "SPECIALNETS")))
        self.nets_text = self.section(text, "NETS", special=False)

    @staticmethod
    def section(text, name, special=True):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def nets(self):
        """{(instance or 'PIN', pin): net} and {net: [(instance or 'PIN', pin)]}."""
        of_pin, members = {}, {}
        for entry in self.nets_text.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
            members[match.group(1)] = ends
            for end in ends:
                of_pin[end] = match.group(1)
        return of_pin, members


class Report:
    def __init__(self):
        self.faults = []

    def check(self, good, text):
        print(f"{'ok  ' if good else 'FAIL'} {text}")
        if not good:
            self.faults.append(text)


def utilization(report, floorplan, sizes):
    core = sum(count * step * 2.72 for _, _, count, step in floorplan.rows)
    used = 0.0
    for name, (master, _) in floorplan.components.items():
        if master not in sizes:
            report.check(False, f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        used += width * height
    value = used / core if core else 0.0
    report.check(value >= UTILIZATION - UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {100 * value:.1f}% (at least the {100 * UTILIZATION:.0f}% of RTL freeze, "
                 f"less {100 * UTILIZATION_TOLERANCE:.0f})")


def outline(report, placed):
    x1, y1, x2, y2 = placed.die
    width, height = x2 - x1, y2 - y1
    report.check(width > height and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"outline {width:.2f} x {height:.2f} um, {width / height:.3f}:1 with long edges east-west")
    report.check(abs(width - FROZEN_DIE[0]) <= EPSILON and abs(height - FROZEN_DIE[1]) <= EPSILON,
                 f"outline {width:.2f} x {height:.2f} um, the RTL freeze's {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")


def macros(report, placed, sizes, settings):
    columns = [words(pair) for pair in words(settings["macro_columns"])]
    halo = float(settings["macro_halo"])
    step, offset = float(settings["macro_grid_step"]), float(settings["macro_grid_offset"])
    gap = float(settings["macro_column_gap"])
    master = settings["sram_master"]
    found = {name: location for name, (cell, location) in placed.components.items() if cell == master}
    report.check(len(found) == sum(len(pair) for pair in columns), f"{len(found)} SRAM macros placed")
    width, height = sizes[master]
    boxes = {}
    for index, pair in enumerate(columns):
        for wrapper, row, orientation in zip(pair, ("south", "north"), (settings["south_orientation"], settings["north_orientation"])):
            names = [name for name in found if re.match(rf"{re.escape(wrapper)}[./]", name)]
            if len(names) != 1 or found[names[0]] is None:
                report.check(False, f"{wrapper}: {len(names)} placed macros under it")
                continue
            x, y, orient = found[names[0]]
            wanted = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}[orientation]
            report.check(orient == wanted, f"{names[0]}: orientation {orient} in the {row} row (planned {wanted})")
            top = y + height
            grid = (top - offset) / step
            report.check(abs(grid - round(grid)) * step <= 0.05, f"{names[0]}: top edge {top:.2f} um is {offset} um above a multiple of {step} um")
            boxes[wrapper] = (index, row, (x, y, x + width, y + height))
    south = [box for index, row, box in sorted(boxes.values()) if row == "south"]
    north = [box for index, row, box in sorted(boxes.values()) if row == "north"]
    for row_name, row in (("south", south), ("north", north)):
        report.check(len({round(box[1], 3) for box in row}) == 1, f"{row_name} row macros share one y")
        for left, right in zip(row, row[1:]):
            report.check(abs(right[0] - left[2] - gap) <= 1.0, f"{row_name} column gap {right[0] - left[2]:.2f} um (planned {gap})")
    if south and north:
        report.check(max(box[3] for box in south) < min(box[1] for box in north), "south row lies below the north row")
    core_x1 = min(x for x, _, _, _ in placed.rows)
    core_y1 = min(y for _, y, _, _ in placed.rows)
    x1, y1, x2, y2 = placed.die
    for wrapper, (_, _, box) in boxes.items():
        report.check(box[0] >= x1 and box[1] >= y1 and box[2] <= x2 and box[3] <= y2, f"{wrapper} lies inside the die")

    # keep-outs
    hard = [box for soft, box in placed.blockages if not soft]
    soft = [box for soft, box in placed.blockages if soft]
    for wrapper, (_, _, box) in boxes.items():
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = any(all(abs(a - b) <= 0.01 for a, b in zip(ring, blockage)) for blockage in hard)
        report.check(covered, f"{wrapper}: placement blockage of the {halo} um halo")
    report.check(len(soft) >= 2 * (len(columns) - 1), f"{len(soft)} soft blockages at the column-gap mouths")
    intruders = []
    for name, (cell, location) in placed.components.items():
        if cell == master or location is None or cell not in sizes:
            continue
        x, y, _ = location
        cell_width, cell_height = sizes[cell]
        for wrapper, (_, _, box) in boxes.items():
            if (x < box[2] + halo - EPSILON and x + cell_width > box[0] - halo + EPSILON
                    and y < box[3] + halo - EPSILON and y + cell_height > box[1] - halo + EPSILON):
                intruders.append(f"{name} near {wrapper}")
    report.check(not intruders, f"no cell inside a macro halo ({len(intruders)} found{': ' + ', '.join(intruders[:3]) if intruders else ''})")
    return boxes


def pins(report, placed, settings):
    x1, y1, x2, y2 = placed.die
    missing = [name for name, (layer, point) in placed.pins.items() if point is None]
    report.check(not missing, f"every pin placed ({len(missing)} not)")

    def group(patterns):
        names = []
        for pattern in words(patterns):
            regex = re.compile(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]") + "$")
            names += [name for name in placed.pins if regex.match(name)]
        return names

    def side(point):
        x, y = point
        return ("west" if x <= x1 + EDGE else "east" if x >= x2 - EDGE else "south" if y <= y1 + EDGE
                else "north" if y >= y2 - EDGE else "inside")

    clock = placed.pins.get("core_clk", (None, None))[1]
    report.check(clock is not None and side(clock) == "south", "core_clk on the south edge")
    stream, satellite, test = (float(settings[key]) for key in ("stream_span", "satellite_span", "test_span"))
    config_low, config_high = (float(v) for v in words(settings["config_span"]))
    rules = [
        ("adc_ports", "west", lambda x: True, "anywhere"),
        ("satellite_ports", "north", lambda x: x >= x2 - satellite, f"east of {x2 - satellite:.0f} um"),
        ("stream_ports", "south", lambda x: x >= x2 - stream, f"east of {x2 - stream:.0f} um"),
        ("config_ports", "south", lambda x: config_low <= x <= config_high, f"within {config_low:.0f} to {config_high:.0f} um"),
        ("test_ports", "south", lambda x: clock is not None and abs(x - clock[0]) <= test, f"within {test:.0f} um of core_clk"),
    ]
    grouped = {"core_clk"}
    for key, edge, where, text in rules:
        names = group(settings[key])
        grouped |= set(names)
        wrong = [name for name in names if placed.pins[name][1] is None or side(placed.pins[name][1]) != edge
                 or not where(placed.pins[name][1][0] if edge in ("north", "south") else placed.pins[name][1][1])]
        report.check(names and not wrong, f"{key}: {len(names)} pins on the {edge} edge, {text}{' (wrong: ' + ', '.join(wrong[:4]) + ')' if wrong else ''}")
    supplies = {"VPWR", "VGND"}
    loose = sorted(set(placed.pins) - grouped - supplies)
    report.check(not loose, f"every signal pin belongs to a planned group{' (not: ' + ', '.join(loose[:5]) + ')' if loose else ''}")
    layers = {placed.pins[name][0] for name in placed.pins if name not in supplies}
    report.check(layers <= set(SIGNAL_LAYERS), f"pin layers {sorted(layers)} within met1 to met4")


def layers(report, placed, settings):
    signal = settings.get("signal_layers", "")
    report.check(signal == f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}", f"signal routing layers set to {signal or 'nothing'} (met1-met4)")
    supply = set(words(settings.get("supply_layers", "")))
    report.check(supply == SUPPLY_LAYERS, f"supply layers set to {sorted(supply)}")
    drawn = {layer for layer in placed.special_layers if layer.startswith("met")}
    report.check(bool(drawn) and drawn <= SUPPLY_LAYERS, f"supply grid drawn on {sorted(drawn)}")
    routed = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", placed.nets_text))
    report.check(routed <= set(SIGNAL_LAYERS) | {"li1"}, f"signal wires on {sorted(routed) or 'no layer yet'}")


def chains(report, placed, require):
    flops = {name for name, (cell, _) in placed.components.items() if SCAN_FLOP.match(cell)}
    if not flops:
        if require:
            report.check(False, "scan chains: the netlist holds no scan flop")
        else:
            print("NOT CHECKED scan chains: the netlist holds no scan flop yet")
        return
    of_pin, members = placed.nets()
    cells = {name: cell for name, (cell, _) in placed.components.items()}
    lengths = []
    for index in range(CHAINS):
        net = of_pin.get(("PIN", f"scan_in[{index}]"))
        count, seen, ended = 0, set(), False
        while net and net not in seen:
            seen.add(net)
            # the scan data may pass buffers, inverters and a lockup latch on its way to the next flop
            frontier, reached, visited = [net], [], set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in members.get(current, []):
                    if inst == "PIN":
                        if pin == f"scan_out[{index}]":
                            reached.append(("PIN", pin))
                    elif inst in flops and pin == "SCD":
                        reached.append((inst, pin))
                    elif pin == "A" and BUFFER.match(cells.get(inst, "")):
                        frontier += [found for out in ("X", "Y") if (found := of_pin.get((inst, out)))]
                    elif pin == "D" and LOCKUP.match(cells.get(inst, "")):
                        frontier += [found for found in [of_pin.get((inst, "Q"))] if found]
            if len(reached) != 1:
                break
            inst, pin = reached[0]
            if inst == "PIN":
                ended = True
                break
            count += 1
            net = of_pin.get((inst, "Q"))
        report.check(ended, f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through {count} flops")
        lengths.append(count)
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")
        report.check(sum(lengths) == len(flops), f"chains hold all {len(flops)} scan flops ({sum(lengths)} traced)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--require-scan", action="store_true")
    args = parser.parse_args()
    for path in [args.placed, args.floorplan_def] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")
    names = ["common.tcl", "floorplan.tcl", "place.tcl"]
    if not all((Path(args.settings) / name).is_file() for name in names):
        sys.exit(f"check_floorplan: settings missing in {args.settings}")
    settings = tcl_settings(Path(args.settings) / name for name in names)
    for key in ("macro_columns", "macro_halo", "sram_master", "adc_ports", "signal_layers"):
        if key not in settings:
            sys.exit(f"check_floorplan: setting {key} not found")

    sizes = lef_sizes(args.lef)
    placed = Def(args.placed)
    floorplan = Def(args.floorplan_def)
    report = Report()
    utilization(report, floorplan, sizes)
    outline(report, placed)
    macros(report, placed, sizes, settings)
    pins(report, placed, settings)
    layers(report, placed, settings)
    chains(report, placed, args.require_scan)
    print(f"floorplan checks: {len(report.faults)} faults")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
