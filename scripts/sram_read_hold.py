#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
NETLIST = PDK / "libs.ref/sky130_sram_macros/spice" / f"{MACRO}.spice"
MACRO_LIB = PDK / "libs.ref/sky130_sram_macros/lib" / f"{MACRO}_TT_1p8V_25C.lib"
MODELS = PDK / "libs.tech/combined/sky130.lib.spice"
CELL_LIB = PDK / "libs.ref/sky130_fd_sc_hd/lib"
CAPTURE_CELL = "sky130_fd_sc_hd__sdfxtp_1"

# clock-pin slews (20-80) at the macro's clk1 and at the rd_data_q flops, worst of run r10
CORNERS = {
    "tt": {"lib": "tt", "vdd": 1.80, "temp": 25, "liberty": "tt_025C_1v80", "clk1_slew": 0.050, "capture_slew": 0.15},
    "ss": {"lib": "ss", "vdd": 1.60, "temp": 100, "liberty": "ss_100C_1v60", "clk1_slew": 0.085, "capture_slew": 0.22},
    "ff": {"lib": "ff", "vdd": 1.95, "temp": -40, "liberty": "ff_n40C_1v95", "clk1_slew": 0.040, "capture_slew": 0.12},
}

PERIOD = 12.8
FIRST_EDGE = 2.0
READ_ALLOWANCE = 6.0
ADDRESS_DELAY = 1.0
ADDRESS_SLEW = 0.04
DEPARTURE = 0.10

ROWS = 128
COLUMNS = 128
MUX = 4
READ_ROWS = (5, 122)

# (row, column) read at each rising edge of clk1, and the word (all 0 or all 1) stored at each address. Edges 1
# and 2 keep the column. Edges 3 and 4 switch it, and the new column's bit lines were left by the previous row
# at the level that flips the sense amplifier soonest.
SEQUENCE = [(5, 0), (122, 0), (5, 0), (122, 1), (5, 2)]
WORDS = {(5, 0): 1, (5, 1): 0, (5, 2): 1, (5, 3): 0, (122, 0): 0, (122, 1): 0, (122, 2): 1, (122, 3): 1}
EDGES = len(SEQUENCE)
SIM_BITS = 2

# per-cell wire capacitance (fF) of port 1's lines, from a Magic extraction of the kit's bit cell layout
# (coupling to every other net counted to ground), plus an estimated 0.15 fF of drain junction per cell on a bit line
CELL_BL = 1.165 + 0.15
CELL_BR = 0.851 + 0.15
CELL_WL = 1.685
CELLS_ON_LINE = ROWS + 2

# periphery wires at 0.17 fF/um (the platform's met1 figure) over lengths taken from the macro's outline
WIRE_FF_PER_UM = 0.17
WIRE_UM = {"s_en1": 400, "p_en_bar1": 405, "wl_en1": 257, "clk_buf1": 300,
           "sel1_0": 400, "sel1_1": 400, "sel1_2": 400, "sel1_3": 400}
DOUT_INTERNAL_UM = 30

# dout1 loads: the lightest and heaviest dout1 nets of run r10 (wire only) plus the capture flop's D pin
LOADS_FF = {0: 1.34 + 1.75, 1: 17.04 + 1.75}


def dout_load(bit, wired):
    return LOADS_FF[bit] + (DOUT_INTERNAL_UM * WIRE_FF_PER_UM if wired else 0.0)


def fail(message):
    sys.exit(f"sram_read_hold: {message}")


def word_bit(edge):
    return WORDS[SEQUENCE[edge]]


def pwl(points):
    return " ".join(f"{t:.4f}n {v:.4f}" for t, v in points)


def clock_points(corner):
    ramp = corner["clk1_slew"] / 0.6
    vdd = corner["vdd"]
    points = [(0.0, 0.0)]
    for edge in range(EDGES):
        rise = FIRST_EDGE + edge * PERIOD
        fall = rise + PERIOD / 2
        points += [(rise - ramp / 2, 0.0), (rise + ramp / 2, vdd), (fall - ramp / 2, vdd), (fall + ramp / 2, 0.0)]
    return points


def address_points(bit, vdd):
    def level(edge):
        row, column = SEQUENCE[edge]
        return vdd * ((row * MUX + column) >> bit & 1)

    points = [(0.0, level(0))]
    for edge in range(1, EDGES):
        if level(edge) != level(edge - 1):
            start = FIRST_EDGE + (edge - 1) * PERIOD + ADDRESS_DELAY
            points += [(start, level(edge - 1)), (start + ADDRESS_SLEW, level(edge))]
    return points


def cell(name, bl, br, wl, cell_type="sky130_fd_bd_sram__openram_dp_cell", count=1):
    multiplier = f" m={count}" if count > 1 else ""
    return f"{name} vdd vdd {bl} {br} 0 {wl} vdd 0 {cell_type}{multiplier}"


def deck(corner_name, netlist, wired):
    corner = CORNERS[corner_name]
    vdd = corner["vdd"]
    lines = [f"sram dout1 hold after clk1 rising, {MACRO} port 1, corner {corner_name}",
             f".lib {MODELS} {corner['lib']}",
             f".include {netlist}",
             f".temp {corner['temp']}",
             f"vdd vdd 0 {vdd}",
             f"vclk clk1 0 pwl({pwl(clock_points(corner))})",
             "vcsb csb1 0 0"]
    for bit in range(9):
        lines.append(f"vaddr{bit} addr1_{bit} 0 pwl({pwl(address_points(bit, vdd))})")

    lines += ["", "* port 1 control, address flops and decoders",
              "xctrl csb1 clk1 rbl_bl1 s_en1 p_en_bar1 wl_en1 clk_buf1 vdd 0 control_logic_r",
              "xrow_dff " + " ".join(f"addr1_{b}" for b in range(2, 9)) + " "
              + " ".join(f"a1_{b}" for b in range(2, 9)) + " clk_buf1 vdd 0 row_addr_dff",
              "xcol_dff addr1_0 addr1_1 a1_0 a1_1 clk_buf1 vdd 0 col_addr_dff",
              "xcol_dec a1_0 a1_1 sel1_0 sel1_1 sel1_2 sel1_3 vdd 0 hierarchical_predecode2x4_0",
              "xaddress " + " ".join(f"a1_{b}" for b in range(2, 9)) + " wl_en1 "
              + " ".join(f"wl1_{r}" for r in range(ROWS)) + " rbl_wl1 vdd 0 port_address_0"]

    simulated = SIM_BITS * MUX
    bitlines = []
    for column in range(COLUMNS):
        bitlines += [f"bl1_{column}", f"br1_{column}"] if column < simulated else ["vdd", "vdd"]
    lines += ["", "* port 1 precharge, column mux and sense amplifiers",
              "xdata rbl_bl1 rbl_br1 " + " ".join(bitlines) + " "
              + " ".join(f"dout1_{b}" for b in range(32)) + " sel1_0 sel1_1 sel1_2 sel1_3 s_en1 p_en_bar1 vdd 0 port_data_0"]

    lines += ["", "* columns of the simulated bits"]
    initial = []
    for column in range(simulated):
        bl, br = f"bl1_{column}", f"br1_{column}"
        for row in READ_ROWS:
            lines.append(cell(f"xcell_{row}_{column}", bl, br, f"wl1_{row}"))
            initial.append((f"xcell_{row}_{column}", WORDS[(row, column % MUX)]))
        half = (ROWS - 2) // 2
        lines.append(cell(f"xrest1_{column}", bl, br, "0", count=half))
        lines.append(cell(f"xrest0_{column}", bl, br, "0", count=ROWS - 2 - half))
        initial += [(f"xrest1_{column}", 1), (f"xrest0_{column}", 0)]
        lines.append(cell(f"xdummy0_{column}", bl, br, "0", "sky130_fd_bd_sram__openram_dp_cell_dummy"))
        lines.append(cell(f"xdummy1_{column}", bl, br, "rbl_wl1", "sky130_fd_bd_sram__openram_dp_cell_dummy"))
        if wired:
            lines.append(f"cbl_{column} {bl} 0 {CELLS_ON_LINE * CELL_BL:.2f}f")
            lines.append(f"cbr_{column} {br} 0 {CELLS_ON_LINE * CELL_BR:.2f}f")

    # the rest of each read row: array columns beyond the simulated ones and port 0's replica column
    others = COLUMNS - simulated + 1
    lines += ["", "* load of the rest of the read rows and of the replica word line"]
    for row in READ_ROWS:
        ones = round(others * sum(WORDS[(row, column)] for column in range(MUX)) / MUX)
        for value, count in ((1, ones), (0, others - ones)):
            if count:
                lines.append(cell(f"xrow{value}_{row}", "vdd", "vdd", f"wl1_{row}", count=count))
                initial.append((f"xrow{value}_{row}", value))
        if wired:
            lines.append(f"cwl_{row} wl1_{row} 0 {CELLS_ON_LINE * CELL_WL:.2f}f")
    lines.append(cell("xdummy_row", "vdd", "vdd", "rbl_wl1", "sky130_fd_bd_sram__openram_dp_cell_dummy", count=others))
    if wired:
        lines.append(f"cwl_rbl rbl_wl1 0 {CELLS_ON_LINE * CELL_WL:.2f}f")

    replica = "sky130_fd_bd_sram__openram_dp_cell_replica"
    lines += ["", "* port 1 replica column"]
    for row in READ_ROWS:
        lines.append(cell(f"xreplica_{row}", "rbl_bl1", "rbl_br1", f"wl1_{row}", replica))
    lines.append(cell("xreplica_rest", "rbl_bl1", "rbl_br1", "0", replica, count=ROWS - 2))
    lines.append(cell("xreplica_dummy0", "rbl_bl1", "rbl_br1", "0", "sky130_fd_bd_sram__openram_dp_cell_dummy"))
    lines.append(cell("xreplica_dummy1", "rbl_bl1", "rbl_br1", "rbl_wl1", "sky130_fd_bd_sram__openram_dp_cell_dummy"))
    if wired:
        lines.append(f"cbl_rbl rbl_bl1 0 {CELLS_ON_LINE * CELL_BL:.2f}f")
        lines.append(f"cbr_rbl rbl_br1 0 {CELLS_ON_LINE * CELL_BR:.2f}f")

    lines += ["", "* periphery wires and dout1 loads"]
    if wired:
        for net, length in WIRE_UM.items():
            lines.append(f"cwire_{net} {net} 0 {length * WIRE_FF_PER_UM:.2f}f")
    for bit in LOADS_FF:
        lines.append(f"cload_{bit} dout1_{bit} 0 {dout_load(bit, wired):.2f}f")

    lines.append("")
    lines.append(".ic " + " ".join(f"v({name}.q)={vdd * value:.3f} v({name}.q_bar)={vdd * (1 - value):.3f}"
                                   for name, value in initial))
    stop = FIRST_EDGE + (EDGES - 1) * PERIOD + PERIOD / 2 + READ_ALLOWANCE
    probes = ["clk1", "dout1_0", "dout1_1", "s_en1", "p_en_bar1", "wl_en1", *(f"wl1_{row}" for row in READ_ROWS),
              "bl1_0", "br1_0", "rbl_bl1", "sel1_0", "xdata.bl_out_0", "xdata.br_out_0",
              "xdata.xsense_amp_array1.xsa_d0.dint", "xdata.xsense_amp_array1.xsa_d0.dint_bar"]
    lines += [".options method=gear maxord=2 klu",
              ".control",
              "set wr_singlescale",
              "set wr_vecnames",
              "option numdgt=7",
              f"tran 1p {stop:.3f}n 0 20p uic",
              "wrdata waves.txt " + " ".join(f"v({p})" for p in probes),
              "quit 0",
              ".endc",
              ".end", ""]
    return "\n".join(lines)


def simulate(run, folder, netlist, ngspice, timeout, threads):
    corner_name, variant = run
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("waves.txt", "ngspice.log"):
        (folder / stale).unlink(missing_ok=True)
    (folder / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\n")
    (folder / "read_hold.sp").write_text(deck(corner_name, netlist, variant == "wired"))
    environment = dict(os.environ, OMP_NUM_THREADS=str(threads))
    with (folder / "ngspice.log").open("w") as log:
        try:
            result = subprocess.run([ngspice, "-b", "read_hold.sp"], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            return f"{corner_name} {variant}: ngspice passed the {timeout} s limit"
        except OSError as error:
            return f"{corner_name} {variant}: ngspice did not start ({error})"
    text = (folder / "ngspice.log").read_text(errors="replace")
    bad = [line for line in text.splitlines()
           if re.search(r"\berror\b|aborted|timestep too small|singular matrix|unknown subckt|could not find",
                        line, re.I)]
    if result.returncode != 0 or bad:
        detail = bad[0].strip() if bad else f"exit {result.returncode}"
        return f"{corner_name} {variant}: simulation failed ({detail}), see {folder / 'ngspice.log'}"
    return None


def read_waves(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    rows = path.read_text().split("\n")
    names = rows[0].split()
    columns = {name: [] for name in names}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split()
        if not fields:
            continue
        if len(fields) != len(names):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(names)}")
        for name, field in zip(names, fields):
            columns[name].append(float(field))
    if len(columns.get("time", [])) < 100:
        fail(f"{path} holds too few points")
    return columns


def crossing(time, values, level, start, rising=None):
    """First time after start where values cross level, linearly interpolated."""
    for i in range(1, len(time)):
        if time[i] <= start:
            continue
        before, after = values[i - 1] - level, values[i] - level
        if before == 0 or before * after > 0:
            continue
        if rising is True and after < before or rising is False and after > before:
            continue
        return time[i - 1] + (time[i] - time[i - 1]) * before / (before - after)
    return None


def value_at(time, values, when):
    for i in range(1, len(time)):
        if time[i] >= when:
            fraction = (when - time[i - 1]) / (time[i] - time[i - 1])
            return values[i - 1] + fraction * (values[i] - values[i - 1])
    return None


def measure(run, columns):
    corner_name, variant = run
    vdd = CORNERS[corner_name]["vdd"]
    time = [t * 1e9 for t in columns["time"]]
    clock = columns["v(clk1)"]
    results = []
    for bit in LOADS_FF:
        dout = columns[f"v(dout1_{bit})"]
        where = f"{corner_name} {variant}: dout1[{bit}]"
        for edge in range(1, EDGES):
            rise = crossing(time, clock, vdd / 2, FIRST_EDGE + edge * PERIOD - 0.5, rising=True)
            if rise is None:
                fail(f"{corner_name} {variant}: clk1 rising edge {edge} not found")
            old_value, new_value = word_bit(edge - 1), word_bit(edge)
            old_level = value_at(time, dout, rise - 0.05)
            if old_level is None or abs(old_level - vdd * old_value) > DEPARTURE * vdd:
                fail(f"{where} is {old_level} V at clk1 rising edge {edge}, expected the old word's {old_value}")
            rail = vdd * old_value
            threshold = rail - DEPARTURE * vdd if old_value else rail + DEPARTURE * vdd
            departure = crossing(time, dout, threshold, rise)
            if departure is None:
                fail(f"{where} never leaves {old_value} after clk1 rising edge {edge}")
            row = {"corner": corner_name, "variant": variant, "bit": bit, "load_ff": dout_load(bit, variant == "wired"),
                   "edge": edge, "old": old_value, "new": new_value, "hold_ns": departure - rise,
                   "column_switch": SEQUENCE[edge][1] != SEQUENCE[edge - 1][1],
                   "read_ns": None, "transition_ns": None}
            low, high = (0.1 * vdd, 0.9 * vdd) if new_value else (0.9 * vdd, 0.1 * vdd)
            start = crossing(time, dout, low, rise, rising=bool(new_value))
            end = crossing(time, dout, high, rise, rising=bool(new_value))
            if start is None or end is None:
                fail(f"{where} does not reach the new word's {new_value} after clk1 rising edge {edge}")
            row["transition_ns"] = end - start
            fall = crossing(time, clock, vdd / 2, rise + PERIOD / 4, rising=False)
            if fall is not None and new_value and value_at(time, dout, fall) < vdd / 2:
                middle = crossing(time, dout, vdd / 2, fall, rising=True)
                if middle is None:
                    fail(f"{where} read after clk1 falling edge {edge} is not measurable")
                row["read_ns"] = middle - fall
            results.append(row)
    return results


def table_lookup(index_1, index_2, values, x, y):
    def bracket(index, v):
        for i in range(len(index) - 1):
            if v <= index[i + 1] or i == len(index) - 2:
                return i, (v - index[i]) / (index[i + 1] - index[i])
    i, fx = bracket(index_1, x)
    j, fy = bracket(index_2, y)
    low = values[i][j] + fy * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + fy * (values[i + 1][j + 1] - values[i + 1][j])
    return low + fx * (high - low)


def parse_table(text):
    index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]+)"', text).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]+)"', text).group(1).split(",")]
    body = re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1)
    values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', body)]
    return index_1, index_2, values


def liberty_read_time(load_ff):
    if not MACRO_LIB.is_file():
        fail(f"{MACRO_LIB} is missing")
    text = MACRO_LIB.read_text()
    pin = text[text.index("bus(dout1)"):]
    template = re.search(r"lu_table_template\(CELL_TABLE\)\{(.*?)\}", text, re.S).group(1)
    index_1 = [float(v) for v in re.search(r'index_1\("([^"]+)"\)', template).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2\("([^"]+)"\)', template).group(1).split(",")]
    found = {}
    for kind in ("cell_rise", "cell_fall"):
        body = re.search(kind + r"\(CELL_TABLE\)\s*\{(.*?)\}", pin, re.S).group(1)
        values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', body)]
        found[kind] = table_lookup(index_1, index_2, values, index_1[0], load_ff / 1000)
    return found


def capture_hold(corner_name):
    corner = CORNERS[corner_name]
    path = CELL_LIB / f"sky130_fd_sc_hd__{corner['liberty']}.lib"
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    start = text.find(f'cell ("{CAPTURE_CELL}")')
    if start < 0:
        fail(f"{CAPTURE_CELL} not found in {path}")
    body = text[start:text.find('cell ("', start + 10)]
    pin = body[body.index('pin ("D")'):]
    pin = pin[:pin.index('pin ("', 10)] if 'pin ("' in pin[10:] else pin
    holds = {}
    for block in pin.split("timing ()")[1:]:
        if '"hold_rising"' not in block:
            continue
        for kind in ("rise_constraint", "fall_constraint"):
            match = re.search(kind + r'\s*\("[^"]+"\)\s*\{(.*?)\}', block, re.S)
            index_1, index_2, values = parse_table(match.group(1))
            # the table's fastest D edge, which gives the largest hold
            holds[kind] = table_lookup(index_1, index_2, values, corner["capture_slew"], index_2[0])
    if len(holds) != 2:
        fail(f"hold tables of {CAPTURE_CELL} pin D not found in {path}")
    return holds


def main():
    global PERIOD
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build/sram_read_hold"))
    parser.add_argument("--netlist", type=Path, default=NETLIST)
    parser.add_argument("--corners", default="tt,ss,ff")
    parser.add_argument("--variants", default="bare")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--margin-share", type=float, default=0.2)
    parser.add_argument("--margin-floor", type=float, default=0.1)
    parser.add_argument("--measure-only", action="store_true")
    parser.add_argument("--period", type=float, default=PERIOD)
    parser.add_argument("--settings", type=Path, help="Tcl file whose capture_after_sram_bound must not exceed the "
                        "measured bound of the bare deck")
    args = parser.parse_args()
    PERIOD = args.period

    corners = args.corners.split(",")
    variants = args.variants.split(",")
    unknown = [name for name in corners if name not in CORNERS] + [v for v in variants if v not in ("wired", "bare")]
    if unknown:
        fail(f"unknown corner or variant {', '.join(unknown)}")
    for path in (args.netlist, MODELS):
        if not path.is_file():
            fail(f"{path} is missing")
    netlist = args.netlist.resolve()
    build = args.build.resolve()

    runs = [(corner, variant) for corner in corners for variant in variants]
    if not args.measure_only:
        jobs = max(1, min(args.threads, len(runs)))
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            errors = list(pool.map(lambda run: simulate(run, build / "_".join(run), netlist, args.ngspice,
                                                        args.timeout, max(1, args.threads // jobs)), runs))
        errors = [error for error in errors if error]
        if errors:
            fail("; ".join(errors))

    results = []
    for run in runs:
        results += measure(run, read_waves(build / "_".join(run) / "waves.txt"))

    print(f"dout1 after clk1 rising edge N: hold to the first {DEPARTURE:.0%} departure from the old rail, "
          "transition 10-90%, read from clk1 falling (50%) to dout1 rising (50%)")
    print(f"{'corner':6} {'deck':5} {'bit':>3} {'load fF':>7} {'edge':>4} {'column':>6} {'old>new':>7} "
          f"{'hold ns':>8} {'tran ns':>8} {'read ns':>8}")
    for row in results:
        read = f"{row['read_ns']:8.3f}" if row["read_ns"] is not None else f"{'-':>8}"
        column = "switch" if row["column_switch"] else "same"
        print(f"{row['corner']:6} {row['variant']:5} {row['bit']:>3} {row['load_ff']:>7.2f} {row['edge']:>4} "
              f"{column:>6} {row['old']:>3}>{row['new']:<3} {row['hold_ns']:>8.3f} {row['transition_ns']:>8.3f} "
              f"{read}")

    summary = []
    print()
    print(f"{'corner':6} {'deck':5} {'hold 1>0':>9} {'hold 0>1':>9} {'flop hold':>9} {'margin':>7} {'bound ns':>9}")
    for corner_name, variant in runs:
        rows = [row for row in results if row["corner"] == corner_name and row["variant"] == variant]
        falling = min(row["hold_ns"] for row in rows if row["old"] == 1)
        rising = min(row["hold_ns"] for row in rows if row["old"] == 0)
        hold = min(falling, rising)
        flop = max(capture_hold(corner_name).values())
        margin = max(args.margin_floor, args.margin_share * hold)
        bound = hold - flop - margin
        summary.append({"corner": corner_name, "variant": variant, "hold_fall_ns": falling, "hold_rise_ns": rising,
                        "capture_hold_ns": flop, "margin_ns": margin, "bound_ns": bound})
        print(f"{corner_name:6} {variant:5} {falling:>9.3f} {rising:>9.3f} {flop:>9.3f} {margin:>7.3f} {bound:>9.3f}")

    liberty_rows = []
    if "tt" in corners:
        print()
        print("read at tt against the macro's Liberty (clk1 falling to dout1 rising, 50%)")
        for variant in variants:
            for bit in LOADS_FF:
                load = dout_load(bit, variant == "wired")
                liberty = liberty_read_time(load)["cell_rise"]
                reads = [row["read_ns"] for row in results if row["corner"] == "tt" and row["variant"] == variant
                         and row["bit"] == bit and row["read_ns"] is not None]
                if not reads:
                    fail(f"tt {variant}: no read of dout1[{bit}] after a falling edge")
                liberty_rows.append({"variant": variant, "bit": bit, "load_ff": load, "simulated_ns": max(reads),
                                     "liberty_ns": liberty})
                print(f"  {variant:5} bit {bit} {load:6.2f} fF: simulated {max(reads):.3f} ns, "
                      f"Liberty {liberty:.3f} ns")

    (build / "results.json").write_text(json.dumps({"rows": results, "summary": summary, "liberty": liberty_rows},
                                                   indent=1) + "\n")

    # the schedule's bound may not exceed the measured one
    if args.settings:
        if not args.settings.is_file():
            fail(f"{args.settings} is missing")
        match = re.search(r"^set capture_after_sram_bound \{([^}]*)\}", args.settings.read_text(), re.M)
        if not match:
            fail(f"{args.settings} sets no capture_after_sram_bound")
        words = match.group(1).split()
        settings = dict(zip(words[0::2], (float(word) for word in words[1::2])))
        misses = []
        for corner_name, used in settings.items():
            measured = [row["bound_ns"] for row in summary if row["corner"] == corner_name and row["variant"] == "bare"]
            if not measured:
                misses.append(f"{corner_name}: no measurement of the bare deck")
            elif used > measured[0]:
                misses.append(f"{corner_name}: the schedule allows {used:.3f} ns, the measured bound is {measured[0]:.3f} ns")
        print()
        for corner_name, used in settings.items():
            print(f"schedule bound {corner_name}: {used:.3f} ns")
        if misses:
            fail("; ".join(misses))


if __name__ == "__main__":
    main()
