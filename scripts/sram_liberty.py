#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT_LIB = PDK / "libs.ref/sky130_sram_macros/lib" / f"{MACRO}_TT_1p8V_25C.lib"

CORNERS = {
    "ss_100C_1v60": {"voltage": 1.60, "temperature": 100},
    "tt_025C_1v80": {"voltage": 1.80, "temperature": 25},
    "ff_n40C_1v95": {"voltage": 1.95, "temperature": -40},
}

# constrained pins: bus or pin name, width (0 for a single pin), related clock
INPUTS = [("din0", 32, "clk0"), ("addr0", 9, "clk0"), ("wmask0", 4, "clk0"), ("csb0", 0, "clk0"),
          ("web0", 0, "clk0"), ("addr1", 9, "clk1"), ("csb1", 0, "clk1")]
CAPACITANCES = [name for name, _, _ in INPUTS] + ["clk0", "clk1"]
BUS_TYPES = {"din0": "data", "addr0": "addr", "wmask0": "wmask", "addr1": "addr"}

READ_TABLES = ["read_rise_ns", "read_fall_ns", "rise_transition_ns", "fall_transition_ns", "hold_change_ns"]
# the longest low phase that any run used (ss_100C_1v60, whose read does not finish in the block's 6.4 ns)
MAX_LOW_NS = 12.8
# the largest dip of a transition with growing load that the writer takes as measurement noise
DIP_LIMIT = 0.05
PULSE_WIDTHS = ["clk1_min_low_ns", "clk1_min_high_ns", "clk0_min_low_ns", "clk0_min_high_ns"]


class Refused(Exception):
    pass


# liberty reader, enough for the kit's view

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(tokens, position):
    name = tokens[position]
    if tokens[position + 1] != "(":
        raise Refused(f"liberty: expected ( after {name}")
    position += 2
    arguments = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            arguments.append(tokens[position].strip('"'))
        position += 1
    position += 1
    group = {"name": name, "args": arguments, "attrs": {}, "groups": []}
    if tokens[position] == ";":
        return group, position + 1
    if tokens[position] != "{":
        raise Refused(f"liberty: expected {{ after {name}({','.join(arguments)})")
    position += 1
    while tokens[position] != "}":
        key = tokens[position]
        if tokens[position + 1] == ":":
            value = tokens[position + 2].strip('"')
            group["attrs"][key] = value
            position += 3
            if tokens[position] == ";":
                position += 1
        elif tokens[position + 1] == "(":
            child, position = parse_group(tokens, position)
            group["groups"].append(child)
        else:
            raise Refused(f"liberty: unexpected token {tokens[position + 1]} after {key}")
    return group, position + 1


def read_liberty(path):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    tokens = tokenize(path.read_text())
    try:
        library, end = parse_group(tokens, 0)
    except IndexError:
        raise Refused(f"{path}: liberty text ends inside a group")
    if end != len(tokens):
        raise Refused(f"{path}: text after the library group")
    return library


def children(group, name, argument=None):
    return [child for child in group["groups"]
            if child["name"] == name and (argument is None or child["args"][:1] == [argument])]


def child(group, name, argument=None):
    found = children(group, name, argument)
    if len(found) != 1:
        raise Refused(f"kit liberty: expected one {name}({argument or ''}) in {group['name']}, found {len(found)}")
    return found[0]


def table_values(group):
    rows = child(group, "values")["args"]
    return [[float(value) for value in row.split(",")] for row in rows]


def template_index(library, name):
    template = child(library, "lu_table_template", name)
    return ([float(value) for value in child(template, "index_1")["args"][0].split(",")],
            [float(value) for value in child(template, "index_2")["args"][0].split(",")])


def kit_figures(path):
    library = read_liberty(path)
    cell = child(library, "cell", MACRO)
    figures = {"area": cell["attrs"]["area"], "leakage": child(cell, "leakage_power")["attrs"]["value"],
               "cell_leakage": cell["attrs"]["cell_leakage_power"], "cell_index": template_index(library, "CELL_TABLE")}
    figures["load_limits"] = {}
    for port in ("dout0", "dout1"):
        bus = child(cell, "bus", port)
        figures["load_limits"][port] = (bus["attrs"]["max_capacitance"], bus["attrs"]["min_capacitance"])
        arc = child(child(bus, "pin"), "timing")
        figures[port] = {kind: table_values(child(arc, kind))
                         for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    figures["power"] = {}
    for clock in ("clk0", "clk1"):
        entries = []
        for power in children(child(cell, "pin", clock), "internal_power"):
            entries.append((power["attrs"]["when"], child(child(power, "rise_power"), "values")["args"][0],
                            child(child(power, "fall_power"), "values")["args"][0]))
        if not entries:
            raise Refused(f"kit liberty: no internal power on {clock}")
        figures["power"][clock] = entries
    return figures


# interpolation with linear extrapolation, as static timing does

def lookup(index_1, index_2, values, x, y):
    def bracket(index, v):
        if len(index) == 1:
            return 0, 0, 0.0
        i = 0
        while i < len(index) - 2 and v > index[i + 1]:
            i += 1
        return i, i + 1, (v - index[i]) / (index[i + 1] - index[i])

    i0, i1, fx = bracket(index_1, x)
    j0, j1, fy = bracket(index_2, y)
    low = values[i0][j0] + fy * (values[i0][j1] - values[i0][j0])
    high = values[i1][j0] + fy * (values[i1][j1] - values[i1][j0])
    return low + fx * (high - low)


# input checks

def load_json(path):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise Refused(f"{path} is not valid JSON ({error})")


def need(data, key, path):
    if not isinstance(data, dict) or key not in data:
        raise Refused(f"{path}: key {key} is missing")
    return data[key]


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Refused(f"{where}: {value!r} is not a finite number")
    return float(value)


def axis(data, key, path):
    values = need(data, key, path)
    if not isinstance(values, list) or len(values) < 2:
        raise Refused(f"{path}: {key} needs at least two points")
    values = [number(v, f"{path}: {key}") for v in values]
    if any(b <= a for a, b in zip(values, values[1:])) or values[0] <= 0:
        raise Refused(f"{path}: {key} must be positive and rising, got {values}")
    return values


def table(value, rows, columns, where):
    if not isinstance(value, list) or len(value) != rows or any(not isinstance(r, list) or len(r) != columns
                                                                for r in value):
        raise Refused(f"{where}: expected {rows} rows of {columns} values")
    return [[number(v, where) for v in row] for row in value]


def monotonic(sequence):
    steps = [b - a for a, b in zip(sequence, sequence[1:])]
    return all(step >= 0 for step in steps) or all(step <= 0 for step in steps)


def delay_table(value, rows, columns, where):
    values = table(value, rows, columns, where)
    if any(v < 0 for row in values for v in row):
        raise Refused(f"{where}: negative delay in {values}")
    # a delay must not fall with load, and must move one way with input slew
    for row in values:
        if any(b < a for a, b in zip(row, row[1:])):
            raise Refused(f"{where}: delay falls with load in row {row}")
    for column in zip(*values):
        if not monotonic(column):
            raise Refused(f"{where}: delay is not monotonic in input slew, column {list(column)}")
    return values


def clamp_fall(value, rows, columns, where):
    """A stored 0 needs no drive: the precharge pulls dout1 down after clk1 rises, and where the column is kept
    the fall is over before clk1 falls, so the measured falling read is negative (ff, and tt at the smallest
    load). The falling arc is written as 0 ns there: later than measured, which is safe for setup, and dout1's
    earliest change for hold is carried by the rising-edge arc, not by this one. A fall earlier than one low
    phase before clk1 falls would put it before clk1 rose, which no read does: such a table is refused."""
    values = table(value, rows, columns, where)
    if any(v < -MAX_LOW_NS for row in values for v in row):
        raise Refused(f"{where}: a fall more than {MAX_LOW_NS} ns before clk1 falls in {values}")
    clamped = sum(v < 0 for row in values for v in row)
    return [[max(v, 0.0) for v in row] for row in values], clamped


def envelope(value, rows, columns, where, lower=False):
    """dout1's edges are set by the sense amplifier's internal node more than by the load or the clock's slew,
    so a measured table is nearly flat and may dip by a few ps where the load or the slew grows (ss rise
    transition: 1.799, 1.781, 1.761 ns over load; ff earliest change: 1.998, 1.998, 2.000 ns over slew). The
    upper envelope writes each entry as the largest value at no larger load and slew, never a faster edge than
    measured (transitions); the lower envelope writes the smallest value at no smaller load and slew, never a
    later change than measured (the earliest change, for hold). A dip of more than DIP_LIMIT is not such noise:
    that table is refused."""
    values = table(value, rows, columns, where)
    out = [[0.0] * columns for _ in range(rows)]
    changed = 0
    order = [(i, j) for i in range(rows) for j in range(columns)]
    for i, j in (reversed(order) if lower else order):
        if lower:
            near = [out[i + 1][j]] if i + 1 < rows else []
            near += [out[i][j + 1]] if j + 1 < columns else []
            bound = min([values[i][j]] + near)
        else:
            near = [out[i - 1][j]] if i else []
            near += [out[i][j - 1]] if j else []
            bound = max([values[i][j]] + near)
        if bound != values[i][j]:
            if abs(bound - values[i][j]) > DIP_LIMIT * max(abs(bound), abs(values[i][j])):
                raise Refused(f"{where}: not monotonic in load and slew by more than {DIP_LIMIT:.0%} in {values}")
            changed += 1
        out[i][j] = bound
    return out, changed


def read_figures(path, corner):
    data = load_json(path)
    if need(data, "corner", path) != corner:
        raise Refused(f"{path}: corner is {data['corner']}, expected {corner}")
    for key, expected in (("vdd", CORNERS[corner]["voltage"]), ("temp", CORNERS[corner]["temperature"])):
        if abs(number(need(data, key, path), f"{path}: {key}") - expected) > 1e-6:
            raise Refused(f"{path}: {key} is {data[key]}, expected {expected}")
    slews = axis(data, "slews_ns", path)
    loads = axis(data, "loads_pf", path)
    figures = {"slews": slews, "loads": loads}
    for key in READ_TABLES:
        value = need(data, key, path)
        if key == "read_fall_ns":
            value, figures["fall_clamped"] = clamp_fall(value, len(slews), len(loads), f"{path}: {key}")
        if key.endswith("transition_ns") or key == "hold_change_ns":
            value, figures[f"{key}_evened"] = envelope(value, len(slews), len(loads), f"{path}: {key}",
                                                       lower=key == "hold_change_ns")
        figures[key] = delay_table(value, len(slews), len(loads), f"{path}: {key}")
    for key in PULSE_WIDTHS:
        value = number(need(data, key, path), f"{path}: {key}")
        if value <= 0:
            raise Refused(f"{path}: {key} must be positive, got {value}")
        figures[key] = value
    return figures


def input_figures(path, corner):
    data = load_json(path)
    if need(data, "corner", path) != corner:
        raise Refused(f"{path}: corner is {data['corner']}, expected {corner}")
    related = axis(data, "related_slews_ns", path)
    constrained = axis(data, "data_slews_ns", path)
    figures = {"related": related, "constrained": constrained, "setup": {}, "hold": {}, "capacitance": {}}
    for kind, key in (("setup", "setup_ns"), ("hold", "hold_ns")):
        block = need(data, key, path)
        for name, _, _ in INPUTS:
            pin = need(block, name, f"{path}: {key}")
            figures[kind][name] = {edge: table(need(pin, edge, f"{path}: {key}.{name}"), len(related),
                                               len(constrained), f"{path}: {key}.{name}.{edge}")
                                   for edge in ("rise", "fall")}
    block = need(data, "capacitance_pf", path)
    for name in CAPACITANCES:
        value = number(need(block, name, f"{path}: capacitance_pf"), f"{path}: capacitance_pf.{name}")
        if not 0 < value < 1:
            raise Refused(f"{path}: capacitance_pf.{name} = {value} pF is out of range")
        figures["capacitance"][name] = value
    return figures


# liberty text

def row_text(values, digits):
    return ", ".join(f"{v:.{digits}f}" for v in values)


def values_text(rows, indent, digits=4):
    lines = [f'"{row_text(row, digits)}"' for row in rows]
    return f"{indent}values({(', ' + chr(92) + chr(10) + indent + '       ').join(lines)});\n"


def table_text(kind, template, rows, indent):
    return f"{indent}{kind}({template}) {{\n{values_text(rows, indent + '    ')}{indent}}}\n"


def arc_text(related, timing_type, tables, indent, sense=True):
    text = f"{indent}timing() {{\n"
    if sense:
        text += f"{indent}    timing_sense : non_unate;\n"
    text += f'{indent}    related_pin : "{related}";\n{indent}    timing_type : {timing_type};\n'
    for kind, template, rows in tables:
        text += table_text(kind, template, rows, indent + "    ")
    return text + f"{indent}}}\n"


def constraint_text(name, related, inputs, indent):
    text = ""
    for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
        figures = inputs[kind][name]
        text += arc_text(related, timing_type, [("rise_constraint", "CONSTRAINT_TABLE", figures["rise"]),
                                                ("fall_constraint", "CONSTRAINT_TABLE", figures["fall"])],
                         indent, sense=False)
    return text


def scaled_dout0(kit, read):
    index_1, index_2 = kit["cell_index"]
    measured = {"cell_rise": "read_rise_ns", "cell_fall": "read_fall_ns",
                "rise_transition": "rise_transition_ns", "fall_transition": "fall_transition_ns"}
    tables = {}
    for kind, key in measured.items():
        rows = []
        for i, slew in enumerate(read["slews"]):
            row = []
            for j, load in enumerate(read["loads"]):
                port0 = lookup(index_1, index_2, kit["dout0"][kind], slew, load)
                port1 = lookup(index_1, index_2, kit["dout1"][kind], slew, load)
                if port1 <= 0:
                    raise Refused(f"kit liberty: dout1 {kind} is not positive at {slew} ns, {load} pF")
                row.append(port0 * read[key][i][j] / port1)
            rows.append(row)
        tables[kind] = rows
    return tables


def clock_text(name, capacitance, power, high, low):
    text = f"    pin({name}) {{\n        clock : true;\n        direction : input;\n"
    text += f"        capacitance : {capacitance:.6f};\n"
    for when, rise, fall in power:
        text += (f'        internal_power() {{\n            when : "{when}";\n'
                 f'            rise_power(scalar) {{\n                values("{rise}");\n            }}\n'
                 f'            fall_power(scalar) {{\n                values("{fall}");\n            }}\n'
                 f"        }}\n")
    for timing_type, rise, fall in (("min_pulse_width", high, low), ("minimum_period", high + low, high + low)):
        text += (f'        timing() {{\n            timing_type : "{timing_type}";\n'
                 f"            related_pin : {name};\n"
                 f'            rise_constraint(scalar) {{\n                values("{rise:.4f}");\n            }}\n'
                 f'            fall_constraint(scalar) {{\n                values("{fall:.4f}");\n            }}\n'
                 f"        }}\n")
    return text + "    }\n\n"


def input_text(name, width, related, inputs, extra=""):
    capacitance = inputs["capacitance"][name]
    if not width:
        return (f"    pin({name}) {{\n        direction : input;\n        capacitance : {capacitance:.6f};\n"
                f"{constraint_text(name, related, inputs, '        ')}    }}\n\n")
    return (f"    bus({name}) {{\n        bus_type : {BUS_TYPES[name]};\n        direction : input;\n"
            f"        capacitance : {capacitance:.6f};\n{extra}"
            f"        pin({name}[{width - 1}:0]) {{\n{constraint_text(name, related, inputs, '        ')}"
            f"        }}\n    }}\n\n")


def output_text(name, address, arcs, kit):
    limits = kit["load_limits"][name]
    return (f"    bus({name}) {{\n        bus_type : data;\n        direction : output;\n"
            f"        max_capacitance : {limits[0]};\n        min_capacitance : {limits[1]};\n"
            f"        memory_read() {{\n            address : {address};\n        }}\n"
            f"        pin({name}[31:0]) {{\n{arcs}        }}\n    }}\n\n")


def liberty(corner, kit, read, inputs, read_path, inputs_path):
    voltage = CORNERS[corner]["voltage"]
    temperature = CORNERS[corner]["temperature"]
    library = f"{MACRO}_{corner}_lib"
    text = f"/* generated by scripts/sram_liberty.py from {read_path} and {inputs_path} */\n"
    text += f"library ({library}) {{\n"
    text += ('    delay_model : "table_lookup";\n    time_unit : "1ns";\n    voltage_unit : "1V";\n'
             '    current_unit : "1mA";\n    resistance_unit : "1kohm";\n    capacitive_load_unit(1, pF);\n'
             '    leakage_power_unit : "1mW";\n    pulling_resistance_unit : "1kohm";\n')
    text += (f"    operating_conditions({corner}) {{\n        process : 1.0;\n        voltage : {voltage};\n"
             f"        temperature : {temperature};\n    }}\n\n")
    for edge in ("fall", "rise"):
        text += f"    input_threshold_pct_{edge} : 50.0;\n    output_threshold_pct_{edge} : 50.0;\n"
    for edge in ("fall", "rise"):
        text += f"    slew_lower_threshold_pct_{edge} : 10.0;\n    slew_upper_threshold_pct_{edge} : 90.0;\n"
    text += (f"\n    nom_voltage : {voltage};\n    nom_temperature : {temperature};\n    nom_process : 1.0;\n"
             "    default_cell_leakage_power : 0.0;\n    default_leakage_power_density : 0.0;\n"
             "    default_input_pin_cap : 1.0;\n    default_inout_pin_cap : 1.0;\n"
             "    default_output_pin_cap : 0.0;\n    default_max_transition : 0.5;\n"
             "    default_fanout_load : 1.0;\n    default_max_fanout : 4.0;\n"
             "    default_connection_class : universal;\n\n")
    text += f"    voltage_map(VCCD1, {voltage});\n    voltage_map(VSSD1, 0);\n\n"
    text += (f"    lu_table_template(CELL_TABLE) {{\n        variable_1 : input_net_transition;\n"
             f"        variable_2 : total_output_net_capacitance;\n"
             f'        index_1("{row_text(read["slews"], 4)}");\n        index_2("{row_text(read["loads"], 4)}");\n'
             f"    }}\n\n")
    text += (f"    lu_table_template(CONSTRAINT_TABLE) {{\n        variable_1 : related_pin_transition;\n"
             f"        variable_2 : constrained_pin_transition;\n"
             f'        index_1("{row_text(inputs["related"], 4)}");\n'
             f'        index_2("{row_text(inputs["constrained"], 4)}");\n    }}\n\n')
    text += f"    default_operating_conditions : {corner};\n\n"
    for name, width in (("data", 32), ("addr", 9), ("wmask", 4)):
        text += (f"    type({name}) {{\n        base_type : array;\n        data_type : bit;\n"
                 f"        bit_width : {width};\n        bit_from : {width - 1};\n        bit_to : 0;\n    }}\n\n")

    text += (f"cell({MACRO}) {{\n    memory() {{\n        type : ram;\n        address_width : 9;\n"
             f"        word_width : 32;\n    }}\n    interface_timing : true;\n    dont_use : true;\n"
             f"    map_only : true;\n    dont_touch : true;\n    area : {kit['area']};\n\n"
             "    pg_pin(vccd1) {\n        voltage_name : VCCD1;\n        pg_type : primary_power;\n    }\n\n"
             "    pg_pin(vssd1) {\n        voltage_name : VSSD1;\n        pg_type : primary_ground;\n    }\n\n")
    text += ("    /* leakage and internal power are the kit's typical figures at every corner, not measured */\n"
             f"    leakage_power() {{\n        value : {kit['leakage']};\n    }}\n"
             f"    cell_leakage_power : {kit['cell_leakage']};\n\n")

    memory_write = "        memory_write() {\n            address : addr0;\n            clocked_on : clk0;\n        }\n"
    text += input_text("din0", 32, "clk0", inputs, memory_write)

    dout0 = scaled_dout0(kit, read)
    text += ("    /* port 0 is only written in this block, so its read was not measured: these are the kit's\n"
             "       dout0 tables scaled point by point by the measured dout1 read over the kit's dout1 */\n")
    text += output_text("dout0", "addr0", arc_text("clk0", "falling_edge", [
        ("cell_rise", "CELL_TABLE", dout0["cell_rise"]), ("cell_fall", "CELL_TABLE", dout0["cell_fall"]),
        ("rise_transition", "CELL_TABLE", dout0["rise_transition"]),
        ("fall_transition", "CELL_TABLE", dout0["fall_transition"])], "            "), kit)

    for name, width, related in INPUTS[1:5]:
        text += input_text(name, width, related, inputs)
    text += clock_text("clk0", inputs["capacitance"]["clk0"], kit["power"]["clk0"],
                       read["clk0_min_high_ns"], read["clk0_min_low_ns"])

    transitions = [("rise_transition", "CELL_TABLE", read["rise_transition_ns"]),
                   ("fall_transition", "CELL_TABLE", read["fall_transition_ns"])]
    evened = read["rise_transition_ns_evened"] + read["fall_transition_ns_evened"]
    if evened:
        text += (f"    /* {evened} entries of dout1's transition tables dipped as the load or slew grew and are\n"
                 "       written as the largest transition at no larger load and slew */\n")
    if read["hold_change_ns_evened"]:
        text += (f"    /* {read['hold_change_ns_evened']} entries of dout1's earliest change were not monotonic and are\n"
                 "       written as the smallest change at no smaller load and slew */\n")
    if read["fall_clamped"]:
        text += (f"    /* {read['fall_clamped']} entries of dout1's cell_fall were measured negative (the precharge's 0\n"
                 "       arrives before clk1 falls) and are written as 0 ns */\n")
    arcs = arc_text("clk1", "falling_edge", [("cell_rise", "CELL_TABLE", read["read_rise_ns"]),
                                             ("cell_fall", "CELL_TABLE", read["read_fall_ns"])] + transitions,
                    "            ")
    arcs += ("            /* dout1 has no output latch: it keeps the read word only until this delay after clk1\n"
             "               rises, when it first leaves the old level by a tenth of the supply. The arc carries\n"
             "               that earliest change, so hold checks at the capture flops see it. */\n")
    arcs += arc_text("clk1", "rising_edge", [("cell_rise", "CELL_TABLE", read["hold_change_ns"]),
                                            ("cell_fall", "CELL_TABLE", read["hold_change_ns"])] + transitions,
                     "            ")
    text += output_text("dout1", "addr1", arcs, kit)

    for name, width, related in INPUTS[5:]:
        text += input_text(name, width, related, inputs)
    text += clock_text("clk1", inputs["capacitance"]["clk1"], kit["power"]["clk1"],
                       read["clk1_min_high_ns"], read["clk1_min_low_ns"])
    return text + "}\n}\n"


# Verilog timing view: the bench's behavioural model with a specify block whose delays are the measured tables'
# extremes as min:typ:max (the smallest at ff, the middle entry at tt, the largest at ss), for sign-off's judgement
# of the views (signoff/sram_models.toml), which asks every Liberty arc for a Verilog delay in its tables' range

def verilog_view(model_path, tables):
    text = model_path.read_text()
    if f"module {MACRO}" not in text or text.count("endmodule") != 1:
        raise Refused(f"{model_path}: no single module {MACRO}")
    if "specify" in text:
        raise Refused(f"{model_path}: already has a specify block")
    lines = []
    for port, clock in (("dout1", "clk1"), ("dout0", "clk0")):
        edges = []
        for kind in ("cell_rise", "cell_fall"):
            slow, typical, fast = (tables[corner][port][kind] for corner in CORNERS)
            edges.append(f"{min(min(row) for row in fast):.3f}:{typical[1][1]:.3f}:{max(max(row) for row in slow):.3f}")
        lines.append(f"    (negedge {clock} => ({port} +: 1'b0)) = ({edges[0]}, {edges[1]});")
    block = "  specify\n" + "\n".join(lines) + "\n  endspecify\n"
    head = f"// generated by scripts/sram_liberty.py from {model_path} and the measured views: min:typ:max = ff:tt:ss\n"
    index = text.rindex("endmodule")
    return head + text[:index] + block + text[index:]


# checks in the static timer and in synthesis

def run_check(command, where, timeout=300):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Refused(f"{where}: {command[0]} passed the {timeout} s limit")
    except OSError as error:
        raise Refused(f"{where}: {command[0]} did not start ({error})")
    output = result.stdout + result.stderr
    complaints = [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
    if result.returncode != 0 or complaints:
        detail = complaints[0].strip() if complaints else f"exit {result.returncode}"
        raise Refused(f"{where}: {command[0]} refused it ({detail})")
    return output


def check(path, corner):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "read.tcl"
        script.write_text(f"read_liberty {path}\n"
                          f"puts \"cells [llength [get_lib_cells */{MACRO}]]\"\n"
                          f"puts \"pins [llength [get_lib_pins */{MACRO}/*]]\"\n")
        output = run_check(["sta", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)],
                           f"{corner}: OpenSTA")
        if "cells 1" not in output:
            raise Refused(f"{corner}: OpenSTA did not find {MACRO} in {path}")
        pins = re.search(r"pins (\d+)", output)
        yosys = run_check(["yosys", "-p", f"read_liberty -lib {path}"], f"{corner}: Yosys")
        if not re.search(rf"\b{MACRO}\b", yosys) and "Executing Liberty frontend" not in yosys:
            raise Refused(f"{corner}: Yosys did not read {path}")
    return int(pins.group(1)) if pins else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--char", type=Path, default=Path("build/sram/char"))
    parser.add_argument("--out", type=Path, default=Path("build/sram/lib"))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--kit", type=Path, default=KIT_LIB)
    parser.add_argument("--no-check", action="store_true")
    parser.add_argument("--model", type=Path, default=Path("tb/models") / f"{MACRO}.v",
                        help="the behavioural model that the Verilog timing view starts from")
    args = parser.parse_args()

    corners = args.corners.split(",")
    unknown = [name for name in corners if name not in CORNERS]
    if unknown:
        sys.exit(f"sram_liberty: unknown corner {', '.join(unknown)}")

    # every corner is read and checked before any file is written
    try:
        kit = kit_figures(args.kit)
        texts = {}
        tables = {}
        for corner in corners:
            read_path = args.char / corner / "read.json"
            inputs_path = args.char / corner / "inputs.json"
            read = read_figures(read_path, corner)
            inputs = input_figures(inputs_path, corner)
            texts[corner] = liberty(corner, kit, read, inputs, read_path, inputs_path)
            tables[corner] = {"dout1": {"cell_rise": read["read_rise_ns"], "cell_fall": read["read_fall_ns"]},
                              "dout0": {kind: scaled_dout0(kit, read)[kind] for kind in ("cell_rise", "cell_fall")}}
        verilog = verilog_view(args.model, tables) if set(corners) == set(CORNERS) else None
        staged = {}
        for corner, text in texts.items():
            target = args.out / corner / f"{MACRO}.lib"
            target.parent.mkdir(parents=True, exist_ok=True)
            temporary = target.with_suffix(".lib.tmp")
            temporary.write_text(text)
            staged[corner] = (temporary, target)
            read_liberty(temporary)
            if not args.no_check:
                pins = check(temporary.resolve(), corner)
                print(f"{corner}: OpenSTA read {pins} pins with no warning, Yosys read it with no warning")
    except Refused as error:
        for temporary, _ in locals().get("staged", {}).values():
            temporary.unlink(missing_ok=True)
        sys.exit(f"sram_liberty: {error}")
    for corner, (temporary, target) in staged.items():
        os.replace(temporary, target)
        print(f"{corner}: wrote {target}")
    if verilog:
        target = args.out / f"{MACRO}.v"
        target.write_text(verilog)
        print(f"wrote {target}")


if __name__ == "__main__":
    main()
