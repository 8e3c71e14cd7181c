#!/usr/bin/env python3
import math
import os
import re
import subprocess
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MODELS = PDK / "libs.tech/combined/sky130.lib.spice"
EXTRACTED = Path("build/sram/extract/mag") / f"{MACRO}.spice"
KIT_NETLIST = PDK / "libs.ref/sky130_sram_macros/spice" / f"{MACRO}.spice"
CELL = "sky130_fd_bd_sram__openram_dp_cell"
ASSEMBLED = "sram_array_assembled"

CORNERS = {
    "ss_100C_1v60": {"models": "ss", "vdd": 1.60, "temp": 100},
    "tt_025C_1v80": {"models": "tt", "vdd": 1.80, "temp": 25},
    "ff_n40C_1v95": {"models": "ff", "vdd": 1.95, "temp": -40},
}

ROWS = 128
COLUMNS = 128
MUX = 4
WORD_BITS = 32
ADDRESS_BITS = 9

FIRST_EDGE = 2.0
INPUT_DELAY = 1.0
INPUT_SLEW = 0.04
MAX_STEP = 0.05

# (row, column address) -> stored word, all 0 or all 1; the rest of the array stores half 0 and half 1
WORDS = {(1, 0): 1, (1, 1): 0, (1, 2): 1, (1, 3): 0, (126, 0): 0, (126, 1): 0, (126, 2): 1, (126, 3): 1}
READ_ROWS = (1, 126)

SOLVER_ERRORS = re.compile(r"\berror\b|aborted|timestep too small|singular matrix|unknown subckt|could not find|"
                           r"unable to find|no such", re.I)


class DeckError(Exception):
    pass


# netlist parsing

def join_lines(text):
    lines = []
    for raw in text.splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:].strip()
        else:
            lines.append(raw.rstrip())
    return lines


def read_netlist(path, top=MACRO):
    if not path.is_file():
        raise DeckError(f"{path} is missing")
    subckts = {}
    order = []
    outside = []
    current = None
    for line in join_lines(path.read_text(errors="replace")):
        lower = line.lower()
        if lower.startswith(".subckt"):
            fields = line.split()
            current = {"name": fields[1], "ports": fields[2:], "body": []}
        elif lower.startswith(".ends"):
            if current is None:
                raise DeckError(f"{path}: .ends without .subckt")
            subckts[current["name"]] = current
            order.append(current["name"])
            current = None
        elif current is not None:
            current["body"].append(line)
        else:
            outside.append(line)
    if current is not None:
        raise DeckError(f"{path}: subcircuit {current['name']} has no .ends")
    if top and top not in subckts:
        raise DeckError(f"{path} holds no subcircuit {top}")
    return subckts, order


def instance(line):
    fields = line.split()
    plain = [field for field in fields[1:] if "=" not in field]
    params = [field for field in fields[1:] if "=" in field]
    return fields[0], plain[:-1], plain[-1], params


def cell_storage_nodes(cell):
    """The cell's storage nodes: behind port 1's pass gates on bl1 (q) and br1 (q_bar)."""
    found = {}
    for line in cell["body"]:
        if line[:1] not in ("x", "X"):
            continue
        _, nets, model, _ = instance(line)
        if not model.startswith("sky130_fd_pr__") or len(nets) != 4:
            continue
        drain, gate, source, _ = nets
        if gate.lower() != "wl1":
            continue
        for line_net, other in ((drain, source), (source, drain)):
            if line_net.lower() == "bl1":
                found["q"] = other
            elif line_net.lower() == "br1":
                found["q_bar"] = other
    if set(found) != {"q", "q_bar"}:
        raise DeckError(f"storage nodes of {cell['name']} not found")
    return found


# flat netlisting

PART_CELLS = [CELL] + [f"{MACRO}_{name}" for name in ("replica_column", "replica_column_0", "dummy_array",
                                                      "col_cap_array", "col_cap_array_0", "row_cap_array",
                                                      "row_cap_array_0")]


def netlist_flat(ext_folder, folder, timeout=1800):
    """Flat netlists of the macro and of the array's parts from the extraction's .ext files, written by Magic's
    ext2spice with hierarchy off in a folder of their own. The hierarchical netlist of the same files leaves 649
    nets with a negative total capacitance once flattened (p_en_bar1 and s_en1 among them), which no transient
    can start from; the flat netlisting sums every correction per pair of nets and has none."""
    folder.mkdir(parents=True, exist_ok=True)
    cells = [MACRO] + PART_CELLS
    missing = [cell for cell in cells if not (ext_folder / f"{cell}.ext").is_file()]
    if missing:
        raise DeckError(f"{ext_folder}: no {missing[0]}.ext")
    outputs = [folder / f"{cell}.spice" for cell in cells]
    newest = max(path.stat().st_mtime for path in ext_folder.glob("*.ext"))
    if all(path.is_file() and path.stat().st_mtime > newest for path in outputs):
        return outputs
    for path in ext_folder.glob("*.ext"):
        (folder / path.name).write_bytes(path.read_bytes())
    commands = ["crashbackups stop", "drc off"]
    for cell in cells:
        commands += ["ext2spice lvs", "ext2spice cthresh 0", "ext2spice hierarchy off",
                     f"ext2spice subcircuit top {'off' if cell == MACRO else 'on'}", f"ext2spice -o {cell}.spice {cell}"]
    commands.append("quit -noprompt")
    (folder / "netlist.tcl").write_text("\n".join(commands) + "\n")
    rcfile = PDK / "libs.tech/magic/sky130A.magicrc"
    with (folder / "netlist.log").open("w") as log:
        try:
            subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", str(rcfile), "netlist.tcl"], cwd=folder,
                           stdout=log, stderr=subprocess.STDOUT, timeout=timeout, check=False)
        except subprocess.TimeoutExpired:
            raise DeckError(f"ext2spice in {folder} passed the {timeout} s limit")
    missing = [path for path in outputs if not path.is_file() or path.stat().st_mtime <= newest]
    if missing:
        raise DeckError(f"ext2spice wrote no {missing[0]}, see {folder / 'netlist.log'}")
    return outputs


# array assembly

def read_part(path, tag):
    """Subcircuits of one separately extracted part of the array, renamed with tag, because two parts can
    define the same child cell with different ports."""
    subckts, order = read_netlist(path, top=None)
    rename = {name: f"{name}__{tag}" for name in subckts}
    renamed = {}
    for name in order:
        body = []
        for line in subckts[name]["body"]:
            if line[:1] in ("x", "X"):
                fields = line.split()
                index = max(number for number, field in enumerate(fields) if "=" not in field)
                fields[index] = rename.get(fields[index], fields[index])
                line = " ".join(fields)
            body.append(line)
        ports = list(subckts[name]["ports"])
        # the substrate is a net of its own in a flat part; it becomes a port tied to ground
        if "VSUBS" not in ports and any("VSUBS" in line.split() for line in body):
            ports.append("VSUBS")
        renamed[rename[name]] = {"name": rename[name], "ports": ports, "body": body}
    return renamed, [rename[name] for name in order]


def pin_map(subckts, line):
    name, nets, kind, _ = instance(line)
    ports = subckts[kind]["ports"]
    if len(ports) != len(nets):
        raise DeckError(f"{name}: {len(nets)} nets for {len(ports)} ports of {kind}")
    return name, kind, dict(zip(ports, nets))


def reference(kit):
    """The kit's schematic: the replicated array's instances and, for each of its pins, the periphery pins
    that the bank joins to it."""
    subckts, _ = read_netlist(kit)
    parts = []
    for line in subckts["replica_bitcell_array"]["body"]:
        if line[:1] in ("x", "X"):
            parts.append(pin_map(subckts, line))
    array_pins = None
    joined = {}
    for line in subckts["bank"]["body"]:
        if line[:1] not in ("x", "X"):
            continue
        name, kind, pins = pin_map(subckts, line)
        if kind == "replica_bitcell_array":
            array_pins = pins
            continue
        for pin, net in pins.items():
            joined.setdefault(net, []).append((kind, pin))
    if array_pins is None:
        raise DeckError(f"{kit}: no replicated array in the bank")
    return subckts["replica_bitcell_array"]["ports"], parts, array_pins, joined


def assemble(macro_path, flat_folder, kit, target, real_rows, real_columns):
    """The extracted macro with its array assembled from the separately extracted parts: real bit cells on
    real_rows and real_columns, two multiplied cells for the rest of each column. The hierarchical netlist
    (macro_path) tells which of the macro's nets led into the empty array; the elements come from the flat
    netlists in flat_folder."""
    subckts, _ = read_netlist(macro_path)
    array_ports, reference_parts, array_pins, joined = reference(kit)

    part_text = []
    tops = {}
    for cell_name in PART_CELLS:
        path = flat_folder / f"{cell_name}.spice"
        stem = cell_name.replace(f"{MACRO}_", "")
        part, part_order = read_part(path, stem)
        top = f"{cell_name}__{stem}"
        if top not in part:
            raise DeckError(f"{path} holds no subcircuit {cell_name}")
        tops[stem] = part[top]
        for name in part_order:
            part_text.append(f".subckt {name} {' '.join(part[name]['ports'])}\n" + "\n".join(part[name]["body"])
                             + f"\n.ends {name}\n")
    needed = [CELL, "replica_column", "replica_column_0", "dummy_array", "col_cap_array", "col_cap_array_0",
              "row_cap_array", "row_cap_array_0"]
    missing = [name for name in needed if name not in tops]
    if missing:
        raise DeckError(f"{flat_folder}: no extracted {', '.join(missing)}")

    cell = tops[CELL]
    cell_ports = [port.lower() for port in cell["ports"]]
    if sorted(cell_ports) != sorted(["bl0", "br0", "bl1", "br1", "wl0", "wl1", "vdd", "gnd"]):
        raise DeckError(f"bit cell ports {cell['ports']} not understood")
    storage = cell_storage_nodes(cell)

    # pins of the assembled array that the bank leaves open stay inside it
    outside = [pin for pin in array_ports if pin in ("vdd", "gnd") or joined.get(array_pins[pin])]
    body = []
    for name, kind, pins in reference_parts:
        if kind == "bitcell_array":
            continue
        part = tops.get(kind)
        if part is None:
            raise DeckError(f"no extracted part for {kind}")
        lower = {pin.lower(): net for pin, net in pins.items()}
        lower["vsubs"] = "gnd"
        nets = [lower.get(port.lower(), f"{name.lower()}_{port}") for port in part["ports"]]
        unused = set(lower) - {port.lower() for port in part["ports"]} - {"vsubs"}
        if unused:
            raise DeckError(f"extracted {kind} lacks pins {sorted(unused)[:4]}")
        body.append(f"{name} {' '.join(nets)} {part['name']}")

    def edge_net(port, offset):
        match = re.fullmatch(r"(bl|br|wl)([01])_(\d+)", port)
        if not match:
            return None
        line, side, index = match.group(1), match.group(2), int(match.group(3)) - offset
        limit = ROWS if line == "wl" else COLUMNS
        return f"{line}_{side}_{index}" if 0 <= index < limit else None

    # the row caps number the rows from the dummy row below the array
    for kind, offset in (("col_cap_array", 0), ("col_cap_array_0", 0), ("row_cap_array", 1), ("row_cap_array_0", 1)):
        part = tops[kind]
        nets = []
        for port in part["ports"]:
            if port.lower() in ("vdd", "gnd"):
                nets.append(port.lower())
            elif port.lower() == "vsubs":
                nets.append("gnd")
            else:
                nets.append(edge_net(port, offset) or f"x{kind}_{port}")
        body.append(f"X{kind} {' '.join(nets)} {part['name']}")

    states = []
    real = 0
    multiplied = 0
    for column in range(COLUMNS):
        rest = 0
        for row in range(ROWS):
            if row in real_rows or column in real_columns:
                nets = {"bl0": f"bl_0_{column}", "br0": f"br_0_{column}", "bl1": f"bl_1_{column}",
                        "br1": f"br_1_{column}", "wl0": f"wl_0_{row}", "wl1": f"wl_1_{row}", "vdd": "vdd", "gnd": "gnd"}
                inst = f"Xcell_{row}_{column}"
                value = word_value(row, column)
                body.append(f"{inst} {' '.join(nets[port] for port in cell_ports)} {cell['name']}")
                states.append((f"{inst.lower()}.{storage['q'].lower()}", value, row, column, 1))
                states.append((f"{inst.lower()}.{storage['q_bar'].lower()}", 1 - value, row, column, 0))
                real += 1
            else:
                rest += 1
        ones = rest // 2
        for value, size in ((1, ones), (0, rest - ones)):
            if size:
                nets = {"bl0": f"bl_0_{column}", "br0": f"br_0_{column}", "bl1": f"bl_1_{column}",
                        "br1": f"br_1_{column}", "wl0": "gnd", "wl1": "gnd", "vdd": "vdd", "gnd": "gnd"}
                inst = f"Xrest{value}_{column}"
                body.append(f"{inst} {' '.join(nets[port] for port in cell_ports)} {cell['name']} m={size}")
                states.append((f"{inst.lower()}.{storage['q'].lower()}", value, -1, column, 1))
                states.append((f"{inst.lower()}.{storage['q_bar'].lower()}", 1 - value, -1, column, 0))
                multiplied += 1

    # The bank's nets that led into the empty array, found through the periphery pins that the kit's bank
    # joins to each array pin, and then by their name in the flat netlist (the bank's instance path, a slash,
    # the net's name in the bank).
    flat_lines = join_lines((flat_folder / f"{MACRO}.spice").read_text(errors="replace"))
    flat_body = [line for line in flat_lines if line[:1] in ("x", "X", "c", "C")]
    flat_nets = set()
    for line in flat_body:
        fields = line.split()
        flat_nets.update(fields[1:3] if line[:1] in ("c", "C") else instance(line)[1])
    bank_name = f"{MACRO}_bank"
    bank = subckts[bank_name]
    bank_lines = [line for line in subckts[MACRO]["body"] if line[:1] in ("x", "X") and instance(line)[2] == bank_name]
    if len(bank_lines) != 1:
        raise DeckError("the macro holds no single bank")
    bank_instance, _, bank_pins = pin_map(subckts, bank_lines[0])
    bank_prefix = bank_instance[1:]
    periphery = {}
    for line in bank["body"]:
        if line[:1] in ("x", "X"):
            name, kind, pins = pin_map(subckts, line)
            periphery.setdefault(kind.replace(f"{MACRO}_", ""), []).append(pins)
    connections = []
    for pin in outside:
        if pin in ("vdd", "gnd"):
            connections.append(bank_pins[pin])
            continue
        found = None
        for kind, periphery_pin in joined[array_pins[pin]]:
            candidates = periphery.get(kind, [])
            if len(candidates) == 1 and periphery_pin in candidates[0]:
                found = candidates[0][periphery_pin]
                break
        if found is None:
            raise DeckError(f"no bank net found for array pin {pin}")
        names = [f"{bank_prefix}/{found}"] + ([bank_pins[found]] if found in bank_pins else [])
        flat = [name for name in names if name in flat_nets]
        if not flat:
            raise DeckError(f"array pin {pin}: none of {names} in the flat netlist")
        connections.append(flat[0])

    # the substrate is a net of its own in the flat netlist; it is the ground
    top_ports = subckts[MACRO]["ports"]
    ground = [port for port in top_ports if port.lower() in ("vssd1", "vss", "gnd")]
    if len(ground) != 1:
        raise DeckError("no single ground port among the macro's ports")
    flat_body = [" ".join(ground[0] if field.lower() == "vsubs" else field for field in line.split())
                 for line in flat_body]
    flat_body.append(f"Xarray {' '.join(connections)} {ASSEMBLED}")

    target.parent.mkdir(parents=True, exist_ok=True)
    temporary = target.with_suffix(".tmp")
    with temporary.open("w") as out:
        out.write(f"* generated by scripts/sram_deck.py from the flat netlists in {flat_folder}: real bit cells on "
                  f"rows {sorted(real_rows)} and columns {sorted(real_columns)}\n")
        out.write("\n".join(part_text) + "\n")
        out.write(f".subckt {ASSEMBLED} {' '.join(outside)}\n" + "\n".join(body) + f"\n.ends {ASSEMBLED}\n\n")
        out.write(f".subckt {MACRO} {' '.join(top_ports)}\n" + "\n".join(flat_body) + f"\n.ends {MACRO}\n")
    temporary.replace(target)
    target.with_suffix(".states").write_text("".join(f"xarray.{node} {' '.join(str(field) for field in rest)}\n"
                                                     for node, *rest in states))
    return {"real_cells": real, "multiplied_instances": multiplied, "real_rows": sorted(real_rows),
            "real_columns": sorted(real_columns), "array_pins": len(outside)}


def flatten(source, target, states_source, states_target):
    """The assembled netlist as one flat list of elements with short node names. ngspice spends tens of
    minutes expanding the extracted hierarchy with its long node names, and seconds on the flat list."""
    subckts, _ = read_netlist(source)
    states = read_states(states_source)
    wanted = {node: fields for node, *fields in states}
    top_nets = {port.lower(): top_net(port) for port in subckts[MACRO]["ports"]}
    lowered = {name: {"ports": [port.lower() for port in subckt["ports"]], "body": subckt["body"]}
               for name, subckt in subckts.items()}
    counter = [0]
    found = {}
    temporary = target.with_suffix(".tmp")
    out = temporary.open("w")
    out.write(f"* generated by scripts/sram_deck.py from {source}: flattened\n")

    def fresh(prefix):
        counter[0] += 1
        return f"{prefix}{counter[0]}"

    def expand(name, netmap, path, multiplier):
        local = {}

        def net(original):
            key = original.lower()
            if key in netmap:
                return netmap[key]
            if key not in local:
                local[key] = fresh("n")
                full = f"{path}.{key}" if path else key
                if full in wanted:
                    found[full] = local[key]
            return local[key]

        for line in lowered[name]["body"]:
            kind = line[:1].lower()
            if kind == "c":
                fields = line.split()
                value = capacitance_ff(fields[3]) * multiplier
                if value:
                    out.write(f"c{counter[0] + 1} {net(fields[1])} {net(fields[2])} {value:.6g}f\n")
                    counter[0] += 1
            elif kind == "x":
                inst, nets, model, params = instance(line)
                scale = multiplier
                kept = []
                for param in params:
                    if param.lower().startswith("m="):
                        scale *= float(param[2:])
                    else:
                        kept.append(param)
                if model in lowered:
                    ports = lowered[model]["ports"]
                    if len(ports) != len(nets):
                        raise DeckError(f"{inst} in {name}: {len(nets)} nets for {len(ports)} ports of {model}")
                    child = {port: net(connected) for port, connected in zip(ports, nets)}
                    expand(model, child, f"{path}.{inst.lower()}" if path else inst.lower(), scale)
                else:
                    count = f" m={scale:g}" if scale != 1 else ""
                    out.write(f"{fresh('x')} {' '.join(net(connected) for connected in nets)} {model} "
                              f"{' '.join(kept)}{count}\n")
            elif line.strip() and not line.startswith("*"):
                raise DeckError(f"{name}: line not understood: {line[:60]}")

    expand(MACRO, top_nets, "", 1)
    out.close()
    lost = [node for node in wanted if node not in found]
    if lost:
        raise DeckError(f"{len(lost)} storage nodes not found in the flattened netlist, such as {lost[0]}")
    temporary.replace(target)
    states_target.write_text("".join(f"{found[node]} {' '.join(str(field) for field in fields)}\n"
                                     for node, fields in wanted.items()))
    return counter[0]


def word_value(row, column):
    if (row, column % MUX) in WORDS:
        return WORDS[(row, column % MUX)]
    return (row + column) % 2


def capacitance_ff(text):
    match = re.fullmatch(r"(-?[\d.eE+-]+)([a-zA-Z]*)", text)
    if not match:
        raise DeckError(f"capacitance {text} not understood")
    scale = {"": 1e15, "f": 1.0, "a": 1e-3, "p": 1e3, "n": 1e6}.get(match.group(2).lower()[:1])
    if scale is None:
        raise DeckError(f"capacitance {text} not understood")
    return float(match.group(1)) * scale


def read_states(path):
    states = []
    for line in path.read_text().splitlines():
        node, *rest = line.split()
        states.append((node, *(int(field) for field in rest)))
    return states


# stimulus

def top_net(port):
    lower = port.lower()
    if lower in ("vccd1", "vdd", "vpwr"):
        return "vdd"
    if lower in ("vssd1", "gnd", "vss", "vgnd", "vsubs"):
        return "0"
    match = re.fullmatch(r"(din0|dout0|dout1|addr0|addr1|wmask0)\[(\d+)\]", lower)
    if match:
        return f"{match.group(1)}_{match.group(2)}"
    if lower in ("clk0", "clk1", "csb0", "csb1", "web0"):
        return lower
    raise DeckError(f"macro port {port} not understood")


def clock_points(cycles, key, slew, vdd):
    points = [(0.0, 0.0)]
    for cycle in cycles:
        ramp = cycle.get("slew", slew) / 0.8
        rise = cycle["start"]
        high = cycle[key][0]
        points += [(rise - ramp / 2, 0.0), (rise + ramp / 2, vdd), (rise + high - ramp / 2, vdd),
                   (rise + high + ramp / 2, 0.0)]
    return points


def level_points(levels, cycles, vdd):
    """A signal that takes levels[k] from INPUT_DELAY after edge k-1 on."""
    points = [(0.0, vdd * levels[0])]
    for index in range(1, len(cycles)):
        if levels[index] != levels[index - 1]:
            start = cycles[index - 1]["start"] + INPUT_DELAY
            points += [(start, vdd * levels[index - 1]), (start + INPUT_SLEW, vdd * levels[index])]
    return points


def pwl(points):
    return " ".join(f"{time:.4f}n {value:.4f}" for time, value in points)


def address_value(row, column):
    return row * MUX + column


def schedule(cycles):
    """Start times of the cycles; every cycle carries clk1 and clk0 as (high, low) of equal period."""
    time = FIRST_EDGE
    for cycle in cycles:
        high1, low1 = cycle["clk1"]
        high0, low0 = cycle["clk0"]
        if abs(high1 + low1 - high0 - low0) > 1e-9:
            raise DeckError("clk0 and clk1 must have the same period in every cycle")
        cycle["start"] = time
        time += high1 + low1
    return cycles


def write_deck(folder, corner_name, netlist, states, cycles, slew, loads_pf, probes, stop, title, cells=()):
    corner = CORNERS[corner_name]
    vdd = corner["vdd"]
    cycles = schedule(cycles)
    lines = [f"sram port 1 read characterization, {MACRO} extracted, corner {corner_name}: {title}",
             f".lib {MODELS} {corner['models']}",
             f".include {netlist}",
             f".temp {corner['temp']}",
             f"vdd vdd 0 {vdd}"]


    lines.append(f"vclk1 clk1 0 pwl({pwl(clock_points(cycles, 'clk1', slew, vdd))})")
    lines.append(f"vclk0 clk0 0 pwl({pwl(clock_points(cycles, 'clk0', slew, vdd))})")
    lines.append("vcsb1 csb1 0 0")
    lines.append("vweb0 web0 0 0")
    for bit in range(4):
        lines.append(f"vwmask{bit} wmask0_{bit} 0 {vdd}")

    reads = [address_value(*cycle["read"]) for cycle in cycles]
    for bit in range(ADDRESS_BITS):
        levels = [address >> bit & 1 for address in reads]
        lines.append(f"vaddr1_{bit} addr1_{bit} 0 pwl({pwl(level_points(levels, cycles, vdd))})")

    writes = [cycle.get("write") for cycle in cycles]
    select = [0 if write else 1 for write in writes]
    lines.append(f"vcsb0 csb0 0 pwl({pwl(level_points(select, cycles, vdd))})")
    parked = [address_value(*(write[0] if write else cycle.get("park", (126, 3)))) for write, cycle in
              zip(writes, cycles)]
    for bit in range(ADDRESS_BITS):
        levels = [address >> bit & 1 for address in parked]
        lines.append(f"vaddr0_{bit} addr0_{bit} 0 pwl({pwl(level_points(levels, cycles, vdd))})")
    data = []
    for write in writes:
        data.append(write[1] if write else (data[-1] if data else 0))
    lines.append(f"vdin0 din0_all 0 pwl({pwl(level_points(data, cycles, vdd))})")
    for bit in range(WORD_BITS):
        lines.append(f"rdin0_{bit} din0_all din0_{bit} 1")

    for bit in range(WORD_BITS):
        lines.append(f"cload{bit} dout1_{bit} 0 {loads_pf[bit]}p")

    lines.append(".ic " + " ".join(f"v({node})={vdd * value:.3f}" for node, value, *_ in states))
    # only the probes are kept in memory; every node of the macro would take gigabytes
    saved = [f"v({probe})" for probe in probes] + [f"v({node})" for node in cells]
    lines += [".options method=gear maxord=2 klu",
              ".control",
              "set wr_singlescale",
              "set wr_vecnames",
              "option numdgt=7",
              "save " + " ".join(saved),
              f"tran 2p {stop:.3f}n 0 {MAX_STEP}n uic",
              "wrdata waves.txt " + " ".join(f"v({probe})" for probe in probes),
              *(["wrdata cells.txt " + " ".join(f"v({node})" for node in cells)] if cells else []),
              "quit 0",
              ".endc",
              ".end", ""]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "deck.sp").write_text("\n".join(lines))
    (folder / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
    return cycles


def simulate(folder, ngspice, timeout):
    """Runs ngspice single-threaded on folder/deck.sp; returns an error message or None."""
    for stale in ("waves.txt", "ngspice.log", "done"):
        (folder / stale).unlink(missing_ok=True)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    with (folder / "ngspice.log").open("w") as log:
        try:
            result = subprocess.run([ngspice, "-b", "deck.sp"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            return f"{folder}: ngspice passed the {timeout} s limit"
        except OSError as error:
            return f"{folder}: ngspice did not start ({error})"
    text = (folder / "ngspice.log").read_text(errors="replace")
    bad = [line for line in text.splitlines() if SOLVER_ERRORS.search(line)]
    if result.returncode != 0 or bad:
        detail = bad[0].strip() if bad else f"exit {result.returncode}"
        return f"{folder}: simulation failed ({detail})"
    if not (folder / "waves.txt").is_file():
        return f"{folder}: no waveforms written"
    (folder / "done").write_text("")
    return None


def read_waves(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise DeckError(f"{path} is missing or empty")
    with path.open() as handle:
        names = handle.readline().split()
        columns = [[] for _ in names]
        for number, row in enumerate(handle, 2):
            fields = row.split()
            if not fields:
                continue
            if len(fields) != len(names):
                raise DeckError(f"{path}:{number}: {len(fields)} fields, expected {len(names)}")
            for column, field in zip(columns, fields):
                column.append(float(field))
    waves = dict(zip(names, columns))
    if len(waves.get("time", [])) < 100:
        raise DeckError(f"{path} holds too few points")
    waves["time"] = [value * 1e9 for value in waves["time"]]
    return waves


def crossing(time, values, level, start, rising=None, end=math.inf):
    for index in range(1, len(time)):
        if time[index] <= start:
            continue
        if time[index - 1] > end:
            return None
        before, after = values[index - 1] - level, values[index] - level
        if before == 0 or before * after > 0:
            continue
        if rising is True and after < before or rising is False and after > before:
            continue
        found = time[index - 1] + (time[index] - time[index - 1]) * before / (before - after)
        return found if found <= end else None
    return None


def value_at(time, values, when):
    for index in range(1, len(time)):
        if time[index] >= when:
            fraction = (when - time[index - 1]) / (time[index] - time[index - 1])
            return values[index - 1] + fraction * (values[index] - values[index - 1])
    return None


def extreme_between(time, values, start, end):
    window = [value for moment, value in zip(time, values) if start <= moment <= end]
    if not window:
        return None
    return min(window), max(window)
