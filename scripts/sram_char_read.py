#!/usr/bin/env python3
import argparse
import fcntl
import json
import math
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_deck as deck  # noqa: E402
from sram_deck import DeckError  # noqa: E402

SLEWS = [0.02, 0.06, 0.12]
LOADS = [0.002, 0.010, 0.025]
MIDDLE = 1
PERIOD = 12.8
HALF = PERIOD / 2
# clk1's nominal low phase; at ss_100C_1v60 a read of 1 does not finish within 6.4 ns, so that corner is measured
# with a longer one (--low)
LOW = HALF
DEPARTURE = 0.10
RESOLUTION = 0.05
PULSES = ["clk1_low", "clk1_high", "clk0_low", "clk0_high"]
FAR_BIT = 0
NEAR_BIT = 31

# port 1 reads: a warm-up after the forced start, then 1 to 0 and 0 to 1 with the column kept and the same with
# a column switch
READS = [(1, 0), (126, 0), (1, 0), (126, 1), (1, 2)]

# port 0 writes, each flipping a word that the next cycle reads back through port 1
WRITES = [((1, 1), 1), ((126, 2), 0), ((1, 0), 0), ((126, 0), 1), ((1, 3), 1), ((126, 3), 0), ((1, 2), 0),
          ((126, 1), 1)]
SWEEP_POINTS = 4

FIRST_WIDTHS = {"clk1_low": [HALF, 4.8, 3.6, 2.8, 2.2, 1.7], "clk1_high": [HALF, 2.0, 1.4, 1.0, 0.7, 0.5],
                "clk0_low": [HALF, 2.4, 1.7, 1.2, 0.85, 0.6], "clk0_high": [HALF, 2.0, 1.4, 1.0, 0.7, 0.5]}


def fail(message):
    sys.exit(f"sram_char_read: {message}")


# clk1 slew (10-90) and dout1 loads of run r11's deck, for the comparison with it: 0.050 ns from 20 to 80%,
# 3.09 fF on bit 0 and 18.79 fF on bit 1
R11_SLEW = 0.050 / 0.6 * 0.8
R11_LOADS = {0: 0.00309, 1: 0.01879}
R11 = False


def bit_loads():
    """The far and near bits carry the middle load and their neighbours the other two, so that every run
    holds each load at both ends of the macro."""
    if R11:
        return [R11_LOADS.get(bit, LOADS[MIDDLE]) for bit in range(deck.WORD_BITS)]
    loads = []
    for bit in range(deck.WORD_BITS):
        distance = bit if bit < deck.WORD_BITS // 2 else deck.WORD_BITS - 1 - bit
        loads.append(LOADS[(distance + MIDDLE) % len(LOADS)])
    return loads


def normal(read):
    return {"clk1": (HALF, LOW), "clk0": (HALF, LOW), "read": read}


def read_cycles(slews=(None,)):
    """The reads once at each clk1 slew; a block after the first starts from the last word of the one before."""
    cycles = []
    for slew in slews:
        for address in READS:
            cycle = normal(address)
            if slew is not None:
                cycle["slew"] = slew
            cycles.append(cycle)
    cycles.append(dict(cycles[-1]))
    return cycles


def pulse_cycles(kind, widths):
    """Cycles of one sweep, and checks as (edge, expected word, window after the edge, index of the width)."""
    cycles = [normal((1, 3))]
    checks = [(1, 0, 0.0, None)]
    if kind == "clk1_low":
        # A 1 and then a 0 at the nominal phases give the earliest change (the 1 leaving after clk1 rises) that
        # each short read must outlast. Only a read of 1 drives dout1 within the low phase; a 0 is left by the
        # precharge.
        cycles += [normal((1, 0)), normal((126, 0))]
        checks += [(2, 1, 0.0, None), (3, 0, 0.0, None)]
        # each 1 follows a 0, so that dout1 starts from its low rail
        for index, width in enumerate(widths):
            for address in ((126, 0), (1, 2)):
                cycles.append({"clk1": (HALF, width), "clk0": (HALF, width), "read": address})
                checks.append((len(cycles), deck.WORDS[address], "hold" if deck.WORDS[address] else 0.0, index))
        cycles.append(normal((1, 3)))
    elif kind == "clk1_high":
        for index, width in enumerate(widths):
            for address in ((126, 0), (1, 0)):
                cycles.append({"clk1": (width, LOW), "clk0": (width, LOW), "read": address})
                checks.append((len(cycles), deck.WORDS[address], 0.0, index))
        cycles.append(normal((1, 3)))
    else:
        if len(widths) > len(WRITES):
            raise DeckError(f"{kind}: at most {len(WRITES)} widths in one run")
        reads = [(126, 3)] + [write[0] for write in WRITES[:len(widths)]]
        for index, width in enumerate(widths):
            period = HALF + LOW
            phases = (width, period - width) if kind == "clk0_high" else (period - width, width)
            cycles.append({"clk1": (HALF, LOW), "clk0": phases, "read": reads[index], "write": WRITES[index]})
            expected = deck.WORDS[reads[index]] if index == 0 else WRITES[index - 1][1]
            checks.append((len(cycles), expected, 0.0, index - 1 if index else None))
        cycles.append(normal(reads[len(widths)]))
        checks.append((len(cycles), WRITES[len(widths) - 1][1], 0.0, len(widths) - 1))
        cycles.append(normal((1, 3)))
    return cycles, checks


def probes():
    return ["clk1", "clk0"] + [f"dout1_{bit}" for bit in range(deck.WORD_BITS)]


class Runner:
    def __init__(self, args, netlist, states):
        self.args = args
        self.netlist = netlist
        self.states = states
        self.slot_folder = args.slots.resolve()
        self.slot_folder.mkdir(parents=True, exist_ok=True)
        self.lock = threading.Lock()

    def slot(self):
        """One of --jobs lock files in --slots, shared by every run of this script."""
        while True:
            for index in range(self.args.jobs):
                handle = (self.slot_folder / f"slot{index}").open("w")
                try:
                    fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                    return handle
                except BlockingIOError:
                    handle.close()
            time.sleep(10)

    def log(self, text):
        with self.lock:
            print(f"{time.strftime('%H:%M:%S')} {text}", flush=True)

    def run(self, folder, corner, cycles, slew, stop_after, title, cells=()):
        cycles = deck.schedule([dict(cycle) for cycle in cycles])
        stop = cycles[-1]["start"] + stop_after
        if self.args.measure_only and (folder / "done").is_file():
            return cycles
        deck.write_deck(folder, corner, self.netlist, self.states, cycles, slew, bit_loads(),
                        probes(), stop, title, cells)
        handle = self.slot()
        try:
            started = time.time()
            self.log(f"start {folder}")
            error = deck.simulate(folder, self.args.ngspice, self.args.timeout)
            self.log(f"end {folder} after {time.time() - started:.0f} s" + (f": {error}" if error else ""))
        finally:
            handle.close()
        if error:
            raise DeckError(error)
        return cycles


def edges(waves, cycles, vdd):
    found = []
    for cycle in cycles:
        rise = deck.crossing(waves["time"], waves["v(clk1)"], vdd / 2, cycle["start"] - 0.5, rising=True)
        if rise is None:
            raise DeckError(f"clk1 rising edge near {cycle['start']:.2f} ns not found")
        fall = deck.crossing(waves["time"], waves["v(clk1)"], vdd / 2, rise, rising=False)
        found.append((rise, fall))
    return found


def measure_reads(waves, cycles, vdd, where):
    """Per bit and cycle: the word at the next rising edge, the read from clk1 falling, the transition and the
    departure from the old rail after the next rising edge."""
    time_axis = waves["time"]
    clock = edges(waves, cycles, vdd)
    rows = []
    for bit in range(deck.WORD_BITS):
        dout = waves[f"v(dout1_{bit})"]
        for index in range(len(cycles) - 1):
            new = deck.WORDS[cycles[index]["read"]]
            old = deck.WORDS[cycles[index - 1]["read"]] if index else None
            rise, fall = clock[index]
            next_rise = clock[index + 1][0]
            at_edge = deck.value_at(time_axis, dout, next_rise)
            if at_edge is None or abs(at_edge - vdd * new) > DEPARTURE * vdd:
                raise DeckError(f"{where}: dout1[{bit}] is {at_edge} V at clk1 rising edge {index + 1}, "
                                f"expected {new}")
            row = {"bit": bit, "load_pf": bit_loads()[bit], "cycle": index, "old": old, "new": new,
                   "column_switch": index > 0 and cycles[index]["read"][1] != cycles[index - 1]["read"][1],
                   "slew_ns": cycles[index].get("slew"), "hold_slew_ns": cycles[index + 1].get("slew")}
            threshold = vdd * new - DEPARTURE * vdd if new else DEPARTURE * vdd
            departure = deck.crossing(time_axis, dout, threshold, next_rise)
            row["hold_ns"] = departure - next_rise if departure is not None else None
            if index and old != new:
                low, high = (0.1 * vdd, 0.9 * vdd) if new else (0.9 * vdd, 0.1 * vdd)
                # a 1 is driven after clk1 falls; a 0 is left by the precharge after clk1 rises
                start = fall if new else rise
                first = deck.crossing(time_axis, dout, low, start, rising=bool(new), end=next_rise)
                last = deck.crossing(time_axis, dout, high, start, rising=bool(new), end=next_rise)
                middle = deck.crossing(time_axis, dout, vdd / 2, start, rising=bool(new), end=next_rise)
                if first is None or last is None or middle is None:
                    raise DeckError(f"{where}: dout1[{bit}] change in cycle {index} is not measurable")
                row["read_ns"] = middle - fall
                row["transition_ns"] = last - first
            rows.append(row)
    for row in rows:
        if row["new"] == 1 and row["hold_ns"] is None and row["cycle"] < len(cycles) - 2:
            raise DeckError(f"{where}: dout1[{row['bit']}] never leaves 1 after clk1 rising edge {row['cycle'] + 1}")
    return rows


def judge_pulses(waves, cells, cycles, checks, states, vdd, widths):
    """Reasons of failure for every width of the sweep, empty where it passed."""
    time_axis = waves["time"]
    clock = edges(waves, cycles, vdd)
    reasons = [[] for _ in widths]
    if any(window == "hold" for _, _, window, _ in checks):
        departures = [deck.crossing(time_axis, waves[f"v(dout1_{bit})"], (1 - DEPARTURE) * vdd, clock[2][0])
                      for bit in range(deck.WORD_BITS)]
        if None in departures:
            raise DeckError("the nominal 1 never leaves dout1 after clk1 rising edge 2")
        hold = min(departures) - clock[2][0]
    for edge, value, window, index in checks:
        if window == "hold":
            window = hold
        rise = clock[edge][0]
        for bit in range(deck.WORD_BITS):
            dout = waves[f"v(dout1_{bit})"]
            at_edge = deck.value_at(time_axis, dout, rise)
            span = deck.extreme_between(time_axis, dout, rise, rise + window) or (at_edge, at_edge)
            worst = min(span[0], at_edge) if value else max(span[1], at_edge)
            if abs(worst - vdd * value) > DEPARTURE * vdd:
                message = f"dout1[{bit}] at {worst:.3f} V after clk1 rising edge {edge}, expected {value}"
                if index is None:
                    raise DeckError(message)
                reasons[index].append(message)
                break
    if cells is not None:
        # the real cells of the read rows after every edge, against the words written so far; a cell that
        # goes wrong is charged to the latest write, which ran in cycle index + 1
        expected = {(row, column): value for _, value, row, column, is_q in states if is_q and row in deck.READ_ROWS}
        nodes = {(row, column): f"v({node})" for node, _, row, column, is_q in states
                 if is_q and row in deck.READ_ROWS}
        wrong = set()
        for edge in range(1, len(cycles)):
            written = cycles[edge - 1].get("write")
            if written:
                (row, address), value = written
                for column in range(deck.COLUMNS):
                    if column % deck.MUX == address:
                        expected[(row, column)] = value
            latest = max((number for number in range(edge) if cycles[number].get("write")), default=None)
            for place, node in nodes.items():
                level = deck.value_at(cells["time"], cells[node], clock[edge][0])
                bad = abs(level - vdd * expected[place]) > 0.5 * vdd
                if bad and place not in wrong:
                    message = f"cell row {place[0]} column {place[1]} holds {level:.3f} V at clk1 rising edge {edge}"
                    if latest is None or not 0 <= latest - 1 < len(widths):
                        raise DeckError(message)
                    reasons[latest - 1].append(message)
                if bad:
                    wrong.add(place)
                else:
                    wrong.discard(place)
    return reasons


def grid_table(rows, key, pick, reduce):
    slew_key = "hold_slew_ns" if key == "hold_ns" else "slew_ns"
    table = []
    for slew in SLEWS:
        line = []
        for load in LOADS:
            values = [row[key] for row in rows if row.get(key) is not None and pick(row)
                      and row["load_pf"] == load and row[slew_key] == slew]
            if not values:
                raise DeckError(f"no {key} at slew {slew} ns and load {load} pF")
            line.append(round(reduce(values), 4))
        table.append(line)
    return table


def headline(rows):
    if not rows:
        return "no rows"
    rises = [row["read_ns"] for row in rows if row.get("read_ns") is not None and row["new"] == 1]
    falls = [row["read_ns"] for row in rows if row.get("read_ns") is not None and row["new"] == 0]
    holds = [row["hold_ns"] for row in rows if row["hold_ns"] is not None]
    return (f"read rise {min(rises):.3f} to {max(rises):.3f} ns, fall {min(falls):.3f} to {max(falls):.3f} ns "
            f"from clk1 falling, earliest change {min(holds):.3f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=deck.EXTRACTED)
    parser.add_argument("--build", type=Path, default=Path("build/sram/char"))
    parser.add_argument("--corners", default=",".join(deck.CORNERS))
    parser.add_argument("--slews", default=",".join(str(slew) for slew in SLEWS))
    parser.add_argument("--pulses", default=",".join(PULSES))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--slots", type=Path, default=Path("build/sram/char/slots"),
                        help="lock files that every run of this script shares, one for each run at a time")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--max-step", type=float, default=deck.MAX_STEP, help="timestep limit (ns)")
    parser.add_argument("--ext", type=Path, default=deck.EXTRACTED.parent,
                        help="the extraction's .ext files, of the macro and of the array's parts")
    parser.add_argument("--flat", type=Path, help="flat netlists to use instead of netlisting --ext again")
    parser.add_argument("--reference", type=Path, default=deck.KIT_NETLIST,
                        help="the kit's schematic netlist, for how the array's parts join the bank")
    parser.add_argument("--light", action="store_true", help="real bit cells on the read rows only")
    parser.add_argument("--measure-only", action="store_true")
    parser.add_argument("--collect", action="store_true", help="only write read.json from the runs there are")
    parser.add_argument("--r11", action="store_true", help="one read at run r11's clk1 slew and dout1 loads")
    parser.add_argument("--clk1-low-from-reads", action="store_true",
                        help="take clk1's shortest low phase from the grid's reads instead of a sweep")
    parser.add_argument("--low", type=float, default=HALF, help="nominal low phase of the clocks (ns)")
    parser.add_argument("--split", action="store_true", help="one run for each slew")
    parser.add_argument("--points", type=int, default=SWEEP_POINTS, help="widths in each pulse-width round after "
                        "the first")
    parser.add_argument("--rounds", type=int, default=3, help="pulse-width rounds at most")
    parser.add_argument("--widths", action="append", default=[], metavar="KIND=W1,W2,...",
                        help="widths (ns) of a pulse-width sweep's first round, with the nominal phase added")
    args = parser.parse_args()
    global R11, LOW
    R11 = args.r11
    LOW = args.low
    first_widths = {}
    for item in args.widths:
        kind, _, values = item.partition("=")
        if kind not in PULSES or not values:
            fail(f"--widths {item} not understood")
        first_widths[kind] = [float(value) for value in values.split(",")]
    deck.MAX_STEP = args.max_step

    if not 1 <= args.jobs <= 8:
        fail("--jobs must be 1 to 8")
    corners = [name for name in args.corners.split(",") if name]
    unknown = [name for name in corners if name not in deck.CORNERS]
    slews = [float(value) for value in args.slews.split(",") if value]
    pulses = [name for name in args.pulses.split(",") if name]
    unknown += [str(slew) for slew in slews if slew not in SLEWS] + [name for name in pulses if name not in PULSES]
    if unknown:
        fail(f"unknown corner, slew or pulse {', '.join(unknown)}")
    for path in (args.netlist, args.reference, deck.MODELS):
        if not path.is_file():
            fail(f"{path} is missing")
    for folder in (args.ext, args.flat):
        if folder is not None and not folder.is_dir():
            fail(f"{folder} is missing")

    build = args.build.resolve()
    if args.clk1_low_from_reads:
        for corner in corners:
            try:
                result = clk1_low_from_reads(build, corner)
            except DeckError as error:
                fail(str(error))
            (build / corner / "clk1_low.json").write_text(json.dumps(result, indent=1) + "\n")
            print(f"{corner}: clk1 low at least {result['min_ns']} ns (dout1 at 90% {result['ready_ns']} ns "
                  "after clk1 falls)")
        if not args.collect:
            return
    if args.collect:
        incomplete = collect(build, corners, args.build)
        if incomplete:
            fail("missing runs: " + "; ".join(incomplete))
        return
    variant = ("_light" if args.light else "") + (f"_low{args.low:g}" if args.low != HALF else "")
    real_columns = set() if args.light else {column for bit in (FAR_BIT, NEAR_BIT)
                                             for column in range(bit * deck.MUX, (bit + 1) * deck.MUX)}
    assembled = build / "netlist" / f"assembled{variant}.spice"
    reduced = build / "netlist" / f"flat{variant}.spice"
    summary_path = reduced.with_suffix(".json")
    try:
        if args.measure_only and reduced.is_file() and summary_path.is_file():
            summary = json.loads(summary_path.read_text())
        else:
            flat_folder = args.flat.resolve() if args.flat else build / "flatnet"
            if not args.flat:
                deck.netlist_flat(args.ext.resolve(), flat_folder)
            summary = deck.assemble(args.netlist.resolve(), flat_folder, args.reference, assembled,
                                    set(deck.READ_ROWS), real_columns)
            summary["elements"] = deck.flatten(assembled, reduced, assembled.with_suffix(".states"),
                                               reduced.with_suffix(".states"))
            summary["flat_netlists"] = str(flat_folder)
            summary_path.write_text(json.dumps(summary, indent=1) + "\n")
    except DeckError as error:
        fail(str(error))
    states = deck.read_states(reduced.with_suffix(".states"))
    runner = Runner(args, reduced, states)
    print(f"assembled netlist {reduced}: {summary['real_cells']} real bit cells on rows {summary['real_rows']} "
          f"and columns {summary['real_columns']}, {summary['multiplied_instances']} multiplied cells",
          flush=True)

    errors = []
    results = {name: {"reads": [], "runs": [], "pulses": {}} for name in corners}

    def read_run(corner, block):
        # the slews follow one another in one run, because ngspice takes about 17 minutes to set up each deck
        name = f"read{variant}" + (f"_s{int(round(block[0] * 1000)):03d}" if args.split else "")
        folder = build / corner / name
        vdd = deck.CORNERS[corner]["vdd"]
        try:
            cycles = runner.run(folder, corner, read_cycles(block), block[0], 0.5,
                                f"reads at clk1 slews {', '.join(str(slew) for slew in block)} ns, low phase {LOW} ns")
            rows = measure_reads(deck.read_waves(folder / "waves.txt"), cycles, vdd, f"{corner} reads")
            (folder / "measured.json").write_text(json.dumps(rows, indent=1) + "\n")
            results[corner]["reads"] += rows
            results[corner]["runs"].append(str(folder))
            for slew in block:
                runner.log(f"{corner} slew {slew}: {headline([row for row in rows if row['slew_ns'] == slew])}")
        except DeckError as error:
            errors.append(str(error))

    def sweep(corner, kind):
        vdd = deck.CORNERS[corner]["vdd"]
        verdicts = {}
        steps = []
        nominal = LOW if kind.endswith("low") else HALF
        widths = [round(width * nominal / HALF, 3) for width in FIRST_WIDTHS[kind]]
        if kind in first_widths:
            widths = sorted({nominal, *first_widths[kind]}, reverse=True)
        # A read of 1 must reach 90% of VDD by the rising edge, so the grid's reads at the middle slew predict the
        # shortest low phase, and a later round tries 50 ps steps around that time.
        predicted = None
        if kind == "clk1_low":
            rows = []
            for path in (build / corner).glob("read_light*/measured.json"):
                rows += [row for row in json.loads(path.read_text()) if row["slew_ns"] == SLEWS[MIDDLE]
                         and row["new"] == 1 and row.get("read_ns") is not None]
            if rows:
                predicted = max(row["read_ns"] + row["transition_ns"] / 2 for row in rows)
        try:
            for round_number in range(1, args.rounds + 1):
                widths = sorted(set(widths), reverse=True)
                folder = build / corner / f"{kind}{variant}_round{round_number}"
                cycles, checks = pulse_cycles(kind, widths)
                cell_nodes = [node for node, _, row, _, is_q in states if is_q and row in deck.READ_ROWS] \
                    if kind.startswith("clk0") else []
                cycles = runner.run(folder, corner, cycles, SLEWS[MIDDLE], 6.0 if kind == "clk1_low" else 0.5,
                                    f"{kind} widths {', '.join(f'{width:.3f}' for width in widths)} ns", cell_nodes)
                waves = deck.read_waves(folder / "waves.txt")
                cells = deck.read_waves(folder / "cells.txt") if cell_nodes else None
                reasons = judge_pulses(waves, cells, cycles, checks, states, vdd, widths)
                for width, reason in zip(widths, reasons):
                    verdicts[width] = reason
                    steps.append({"round": round_number, "width_ns": width, "pass": not reason,
                                  "reason": reason[0] if reason else None, "run": str(folder)})
                    runner.log(f"{corner} {kind} {width:.3f} ns: " + ("pass" if not reason else f"fail, {reason[0]}"))
                if verdicts.get(nominal):
                    raise DeckError(f"{kind} fails at the nominal {nominal} ns: {verdicts[nominal][0]}")
                failing = [width for width, reason in verdicts.items() if reason]
                low = max(failing, default=0.0)
                high = min(width for width, reason in verdicts.items() if not reason and width > low)
                if high - low <= RESOLUTION + 1e-9:
                    break
                if predicted is not None and low < predicted < high:
                    centre = round(predicted / RESOLUTION) * RESOLUTION
                    widths = [round(centre + RESOLUTION * (index - args.points // 2), 3) for index in range(args.points)]
                    widths = [width for width in widths if low < width < high]
                else:
                    step = (high - low) / (args.points + 1)
                    widths = [round(low + step * index, 3) for index in range(1, args.points + 1)]
            order = sorted(verdicts)
            monotonic = all(not verdicts[width] or all(verdicts[lower] for lower in order if lower < width)
                            for width in order)
            result = {"min_ns": high, "bracket_ns": [low, high], "monotonic": monotonic,
                      "deck": "light" if args.light else "full", "steps": steps}
            results[corner]["pulses"][kind] = result
            (build / corner / f"{kind}.json").write_text(json.dumps(result, indent=1) + "\n")
            runner.log(f"{corner} {kind}: minimum {high:.3f} ns, bracket {low:.3f} to {high:.3f} ns")
        except DeckError as error:
            errors.append(f"{corner} {kind}: {error}")

    if args.r11:
        corner = corners[0]
        folder = build / corner / f"read{variant}_r11"
        try:
            cycles = runner.run(folder, corner, read_cycles(), R11_SLEW, 0.5, "reads at run r11's slew and loads")
            rows = measure_reads(deck.read_waves(folder / "waves.txt"), cycles, deck.CORNERS[corner]["vdd"],
                                 f"{corner} r11")
        except DeckError as error:
            fail(str(error))
        (folder / "measured.json").write_text(json.dumps(rows, indent=1) + "\n")
        for row in rows:
            if row["bit"] in R11_LOADS:
                print(json.dumps(row))
        return

    blocks = [[slew] for slew in sorted(slews, key=lambda slew: slew != SLEWS[MIDDLE])] if args.split else \
        ([slews] if slews else [])
    with ThreadPoolExecutor(max_workers=len(corners) * (len(blocks) + len(pulses))) as pool:
        futures = [pool.submit(read_run, corner, block) for block in blocks for corner in corners]
        futures += [pool.submit(sweep, corner, kind) for kind in pulses for corner in corners]
        for future in futures:
            future.result()

    if errors:
        fail("; ".join(errors))
    incomplete = collect(build, corners, args.build)
    if incomplete:
        print("no read.json for " + "; ".join(incomplete))
        if args.collect:
            fail("missing runs: " + "; ".join(incomplete))


def clk1_low_from_reads(build, corner):
    """The shortest clk1 low phase from the grid's reads at the middle slew: a read of 1 that follows a 0 must
    bring dout1 within 10% of VDD by the rising edge, which is the 90% time of the slowest bit, rounded up to
    RESOLUTION. A sweep of short low phases repeats this only in reads of 1 after 1, where dout1 starts from
    wherever the precharge left it, so it finds a shorter phase."""
    global LOW
    vdd = deck.CORNERS[corner]["vdd"]
    worst = None
    runs = []
    for folder in sorted((build / corner).glob("read_light*")):
        if folder.name.endswith("_r11") or not (folder / "done").is_file():
            continue
        name = folder.name
        LOW = float(name.split("_low")[1].split("_")[0]) if "_low" in name else HALF
        block = [float(name.split("_s")[-1]) / 1000] if "_s" in name.split("light")[-1] else SLEWS
        if SLEWS[MIDDLE] not in block:
            continue
        cycles = deck.schedule([dict(cycle) for cycle in read_cycles(block)])
        waves = deck.read_waves(folder / "waves.txt")
        clock = edges(waves, cycles, vdd)
        for index in range(1, len(cycles) - 1):
            if cycles[index].get("slew") != SLEWS[MIDDLE] or deck.WORDS[cycles[index]["read"]] != 1 \
                    or deck.WORDS[cycles[index - 1]["read"]] != 0:
                continue
            fall, next_rise = clock[index][1], clock[index + 1][0]
            for bit in range(deck.WORD_BITS):
                ready = deck.crossing(waves["time"], waves[f"v(dout1_{bit})"], (1 - DEPARTURE) * vdd, fall,
                                      rising=True, end=next_rise)
                if ready is None:
                    raise DeckError(f"{corner}: dout1[{bit}] does not reach 90% in cycle {index} of {folder}")
                worst = max(worst or 0.0, ready - fall)
        runs.append(str(folder))
    LOW = HALF
    if worst is None:
        raise DeckError(f"{corner}: no finished read at the middle slew")
    minimum = round(math.ceil(worst / RESOLUTION - 1e-9) * RESOLUTION, 3)
    return {"min_ns": minimum, "bracket_ns": [round(minimum - RESOLUTION, 3), minimum], "ready_ns": round(worst, 4),
            "method": "90% time of dout1 in the grid's reads of 1 after 0, slowest bit, clk1 slew "
                      f"{SLEWS[MIDDLE]} ns", "steps": [{"run": run} for run in runs]}


def collect(build, corners, shown):
    """Writes read.json for every corner whose grid and pulse widths are all measured; returns what is missing."""
    incomplete = []
    for corner in corners:
        missing = []
        reads = []
        runs = []
        for folder in sorted((build / corner).glob("read_light*")):
            if folder.name.endswith("_r11"):
                continue
            if not (folder / "done").is_file() or not (folder / "measured.json").is_file():
                missing.append(folder.name)
                continue
            rows = json.loads((folder / "measured.json").read_text())
            reads += rows
            runs.append(str(folder))
        covered = {row["slew_ns"] for row in reads}
        missing += [f"reads at {slew} ns" for slew in SLEWS if slew not in covered]
        pulses = {}
        for kind in PULSES:
            path = build / corner / f"{kind}.json"
            if not path.is_file():
                missing.append(path.name)
                continue
            pulses[kind] = json.loads(path.read_text())
            runs += sorted({step["run"] for step in pulses[kind]["steps"]})
        if missing:
            incomplete.append(f"{corner} ({', '.join(missing)})")
            continue
        try:
            out = {"corner": corner, "vdd": deck.CORNERS[corner]["vdd"], "temp": deck.CORNERS[corner]["temp"],
                   "slews_ns": SLEWS, "loads_pf": LOADS,
                   "read_rise_ns": grid_table(reads, "read_ns", lambda row: row["new"] == 1, max),
                   "read_fall_ns": grid_table(reads, "read_ns", lambda row: row["new"] == 0, max),
                   "rise_transition_ns": grid_table(reads, "transition_ns", lambda row: row["new"] == 1, max),
                   "fall_transition_ns": grid_table(reads, "transition_ns", lambda row: row["new"] == 0, max),
                   "hold_change_ns": grid_table(reads, "hold_ns", lambda row: True, min)}
        except DeckError as error:
            fail(f"{corner}: {error}")
        for kind in PULSES:
            out[kind.replace("_", "_min_") + "_ns"] = pulses[kind]["min_ns"]
        out["bits"] = list(range(deck.WORD_BITS))
        out["runs"] = sorted({str(shown / Path(run).relative_to(build)) for run in runs})
        target = build / corner / "read.json"
        temporary = target.with_suffix(".tmp")
        temporary.write_text(json.dumps(out, indent=1) + "\n")
        temporary.replace(target)
        print(f"wrote {target}")
    return incomplete


if __name__ == "__main__":
    main()
