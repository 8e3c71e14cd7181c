#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
MODELS = PDK / "libs.tech/combined/sky130.lib.spice"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
EXTRACT = Path("build/sram/extract/mag")
KIT_NETLIST = PDK / "libs.ref/sky130_sram_macros/spice" / f"{MACRO}.spice"

CORNERS = {
    "ss_100C_1v60": {"lib": "ss", "vdd": 1.60, "temp": 100},
    "tt_025C_1v80": {"lib": "tt", "vdd": 1.80, "temp": 25},
    "ff_n40C_1v95": {"lib": "ff", "vdd": 1.95, "temp": -40},
}
SLEWS = [0.02, 0.06, 0.12]

# constrained inputs: bus, width (0 for a single pin), related clock
INPUTS = [("addr0", 9, "clk0"), ("din0", 32, "clk0"), ("wmask0", 4, "clk0"), ("csb0", 0, "clk0"),
          ("web0", 0, "clk0"), ("addr1", 9, "clk1"), ("csb1", 0, "clk1")]

PERIOD = 4.0
WINDOW = 2.56
EARLY = 1.56
RESOLUTION = 0.01
PUSHOUT = 1.10
LEVEL = 0.10
UNIT_UM = 0.005  # um per unit of the .ext files

# edges of one slew pair: kind of edge and the value the flop loads
SEQUENCE = [("refresh", 0), ("setup", 1), ("refresh", 1), ("setup", 0),
            ("refresh", 1), ("hold", 0), ("refresh", 0), ("hold", 1)]

log_lock = threading.Lock()


def fail(message):
    sys.exit(f"sram_char_inputs: {message}")


class Undecided(Exception):
    pass


def say(message, status=None):
    stamp = time.strftime("%H:%M")
    with log_lock:
        print(f"{stamp} {message}", flush=True)
        if status:
            with status.open("a") as handle:
                handle.write(f"{stamp} {message}\n")


# extracted netlist

def read_spice(path):
    subckts = {}
    current = None
    lines = []
    for raw in path.read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    for line in lines:
        tokens = line.split()
        if not tokens or tokens[0].startswith("*"):
            continue
        head = tokens[0].lower()
        if head == ".subckt":
            current = {"name": tokens[1], "ports": tokens[2:], "elements": []}
            subckts[tokens[1]] = current
        elif head == ".ends":
            current = None
        elif current is not None:
            current["elements"].append(tokens)
    return subckts


def is_device(tokens):
    return tokens[0][0] in "Xx" and any(t.startswith("sky130_fd_pr__") for t in tokens if "=" not in t)


def instance_parts(tokens):
    words = [t for t in tokens[1:] if "=" not in t]
    params = {key.lower(): value for key, value in (t.split("=", 1) for t in tokens[1:] if "=" in t)}
    return words[:-1], words[-1], params


def value_ff(text):
    match = re.fullmatch(r"([-+0-9.eE]+)([a-zA-Z]*)", text)
    if not match:
        raise ValueError(text)
    scale = {"": 1e15, "f": 1.0, "p": 1e3, "n": 1e6, "a": 1e-3}[match.group(2).lower()[:1]]
    return float(match.group(1)) * scale


def input_load(subckts, name, port, memo):
    """Capacitance (fF) and gate devices on one port of a subcircuit, through its hierarchy."""
    key = (name, port)
    if key in memo:
        return memo[key]
    cell = subckts[name]
    capacitance = 0.0
    gates = {}
    channels = 0
    for tokens in cell["elements"]:
        kind = tokens[0][0].upper()
        if kind == "C" and port in tokens[1:3] and tokens[1] != tokens[2]:
            capacitance += value_ff(tokens[3])
        elif kind == "X" and is_device(tokens):
            nets, model, params = instance_parts(tokens)
            if nets[1] == port:
                size = (model, params.get("w"), params.get("l"))
                gates[size] = gates.get(size, 0) + int(float(params.get("m", "1")))
            if port in (nets[0], nets[2]):
                channels += 1
        elif kind == "X":
            nets, child, _ = instance_parts(tokens)
            if child not in subckts:
                continue
            seen = set()
            for position, net in enumerate(nets):
                child_port = subckts[child]["ports"][position]
                if net == port and child_port not in seen:
                    seen.add(child_port)
                    below = input_load(subckts, child, child_port, memo)
                    capacitance += below[0]
                    for size, count in below[1].items():
                        gates[size] = gates.get(size, 0) + count
                    channels += below[2]
    memo[key] = (capacitance, gates, channels)
    return memo[key]


def find_instances(cell, suffix, subckts):
    found = []
    for tokens in cell["elements"]:
        if tokens[0][0] in "Xx" and not is_device(tokens):
            nets, child, _ = instance_parts(tokens)
            if child.endswith(suffix):
                found.append((tokens[0], nets, child, dict(zip(subckts[child]["ports"], nets))))
    return found


def node_name(prefix, net):
    return prefix + re.sub(r"[^0-9a-z]", "_", net.lower())


def pin_net(pin, bit):
    return f"{pin}[{bit}]" if bit is not None else pin


def flatten(subckts, name, mapping, path, devices, capacitors, skip):
    cell = subckts[name]

    def net(local):
        if local in mapping:
            return mapping[local]
        return f"{path}/{local}"

    for tokens in cell["elements"]:
        kind = tokens[0][0].upper()
        if kind == "C":
            capacitors.append((net(tokens[1]), net(tokens[2]), value_ff(tokens[3])))
        elif kind == "X" and is_device(tokens):
            nets, model, params = instance_parts(tokens)
            devices.append({"nets": [net(n) for n in nets], "model": model, "params": params})
        elif kind == "X":
            if tokens[0] in skip:
                continue
            nets, child, _ = instance_parts(tokens)
            if child not in subckts:
                fail(f"subcircuit {child} of {name} is not in the netlist")
            ports = subckts[child]["ports"]
            if len(ports) != len(nets):
                fail(f"{tokens[0]} in {name} connects {len(nets)} nets to the {len(ports)} ports of {child}")
            flatten(subckts, child, {p: net(n) for p, n in zip(ports, nets)}, f"{path}/{tokens[0]}", devices,
                    capacitors, set())
        elif kind in "RDL":
            fail(f"{name}: element {tokens[0]} is not handled (capacitance-only extraction expected)")


STUB_TCL = """crashbackups stop
drc off
load {macro}
select top cell
expand
extract do local
extract no resistance
extract do capacitance
extract do coupling
extract do aliases
extract all
ext2spice lvs
ext2spice cthresh 0
ext2spice hierarchy on
ext2spice subcircuit top on
ext2spice subcircuit descend on
ext2spice -o {macro}.spice
puts "stub_extract: done"
quit -noprompt
"""


def extract_stub(folder, timeout):
    """Extract the macro with the bank's blocks taken out, keeping the bank's own wiring and pins."""
    source = PDK / "libs.ref/sky130_sram_macros/mag"
    mag = folder / "mag"
    if (folder / "extract.log").is_file() and "stub_extract: done" in (folder / "extract.log").read_text():
        return mag
    if mag.exists():
        subprocess.run(["rm", "-rf", str(mag)], check=True)
    subprocess.run(["cp", "-r", str(source), str(mag)], check=True)
    bank = mag / f"{MACRO}_bank.mag"
    removed = {f"{MACRO}_{name}" for name in ("replica_bitcell_array", "port_data", "port_data_0", "port_address",
                                              "port_address_0", "hierarchical_predecode2x4_0")}
    kept, skipping = [], False
    for line in bank.read_text().split("\n"):
        if line.startswith("use "):
            skipping = line.split()[1] in removed
        elif skipping and not line.startswith(("timestamp", "transform", "box", "array")):
            skipping = False
        if not skipping:
            kept.append(line)
    bank.write_text("\n".join(kept))
    (folder / "extract_stub.tcl").write_text(STUB_TCL.format(macro=MACRO))
    rcfile = PDK / "libs.tech/magic/sky130A.magicrc"
    with (folder / "extract.log").open("w") as log:
        try:
            subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", str(rcfile), "../extract_stub.tcl"],
                           cwd=mag, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"stub extraction passed the {timeout} s limit")
    if "stub_extract: done" not in (folder / "extract.log").read_text(errors="replace"):
        fail(f"stub extraction did not finish, see {folder / 'extract.log'}")
    return mag


def flat_netlisting(extract, folder, timeout):
    """ext2spice with the hierarchy off, on copies of the .ext files, so no extraction runs again."""
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.ext"):
        stale.unlink()
    for path in extract.glob("*.ext"):
        (folder / path.name).write_bytes(path.read_bytes())
    (folder / "flat.tcl").write_text("crashbackups stop\ndrc off\next2spice lvs\next2spice cthresh 0\n"
                                     f"ext2spice hierarchy off\next2spice -o {MACRO}_flat.spice {MACRO}\n"
                                     "puts \"flat_netlist: done\"\nquit -noprompt\n")
    rcfile = PDK / "libs.tech/magic/sky130A.magicrc"
    with (folder / "flat.log").open("w") as log:
        try:
            subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", str(rcfile), "flat.tcl"], cwd=folder,
                           stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"flat netlisting passed the {timeout} s limit")
    if "flat_netlist: done" not in (folder / "flat.log").read_text(errors="replace"):
        fail(f"flat netlisting did not finish, see {folder / 'flat.log'}")
    return folder / f"{MACRO}_flat.spice"


def flat_capacitors(path, ports, rails):
    """Capacitors of a flat netlisting of the same extraction, named as flatten() names them."""
    found = []
    for line in path.read_text().splitlines():
        if line[:1] and line[0] in "Cc":
            tokens = line.split()
            a, b = [rails.get(n, n if n in ports else f"/{n}") for n in tokens[1:3]]
            found.append((a, b, value_ff(tokens[3])))
    if not found:
        fail(f"{path} holds no capacitor")
    return found


def analyse(netlist, gate_netlist=None, flat_netlist=None):
    """Flat view of the macro without its bank, with the bank's input load in its place."""
    subckts = read_spice(netlist)
    gate_cells = read_spice(gate_netlist) if gate_netlist else None
    if gate_cells is not None and "bank" not in gate_cells:
        fail(f"{gate_netlist} has no subcircuit bank")
    if MACRO not in subckts:
        fail(f"{netlist} has no subcircuit {MACRO}")
    top = subckts[MACRO]
    banks = find_instances(top, "_bank", subckts)
    if len(banks) == 1:
        bank_name, bank_nets, bank_cell, bank_ports = banks[0]
    elif not banks and gate_cells is not None:
        # a bank without its blocks holds no device, so its wiring was extracted into the top level
        bank_name, bank_cell, bank_ports = None, None, {}
    else:
        fail(f"{netlist}: expected one bank instance in {MACRO}, found {len(banks)}")
    supply = [p for p in top["ports"] if p.lower() in ("vccd1", "vdd")]
    ground = [p for p in top["ports"] if p.lower() in ("vssd1", "gnd")]
    if not supply or not ground:
        fail(f"{netlist}: {MACRO} has no vccd1/vssd1 ports")
    vdd, gnd = supply[0], ground[0]
    rails = {vdd: "vdd", gnd: "gnd"}
    for port in top["ports"]:
        if port.lower() in ("vccd1", "vdd"):
            rails[port] = "vdd"
        elif port.lower() in ("vssd1", "gnd"):
            rails[port] = "gnd"

    controls = {}
    for suffix, port in (("_control_logic_rw", 0), ("_control_logic_r", 1)):
        found = find_instances(top, suffix, subckts)
        if len(found) != 1:
            fail(f"{netlist}: expected one {suffix[1:]} instance, found {len(found)}")
        controls[port] = found[0]
    def flat(net):
        return rails.get(net, net) if net in top["ports"] else f"/{net}"

    clock_buffers = {port: flat(controls[port][3]["clk_buf"]) for port in controls}

    flops = {}
    for suffix in ("_data_dff", "_row_addr_dff", "_col_addr_dff", "_wmask_dff"):
        for name, nets, child, mapping in find_instances(top, suffix, subckts):
            port = [p for p, clock in clock_buffers.items() if clock == flat(mapping.get("clk"))]
            if len(port) != 1:
                fail(f"{netlist}: {name} is clocked by {mapping.get('clk')}, which no control logic drives")
            for child_port, net in mapping.items():
                match = re.fullmatch(r"din_(\d+)", child_port)
                if match:
                    flops[net] = {"instance": name, "cell": child, "index": int(match.group(1)),
                                  "q": flat(mapping[f"dout_{match.group(1)}"]), "port": port[0]}
    for port, (name, nets, child, mapping) in controls.items():
        arrays = [a for a in find_instances(subckts[child], "_dff_buf_array", subckts)
                  + find_instances(subckts[child], "_dff_buf_array_0", subckts)]
        if len(arrays) != 1:
            fail(f"{netlist}: expected one dff_buf_array in {child}, found {len(arrays)}")
        array_mapping = arrays[0][3]
        for pin_port, array_in in ({"csb": "din_0"} if port else {"csb": "din_0", "web": "din_1"}).items():
            if array_mapping.get(array_in) != pin_port:
                fail(f"{netlist}: {child} does not feed {pin_port} to {array_in} of its dff_buf_array")
            q = array_mapping[array_in.replace("din", "dout")]
            q = flat(mapping[q]) if q in mapping else f"/{name}/{q}"
            flops[mapping[pin_port]] = {"instance": name, "cell": child, "index": int(array_in[-1]), "q": q,
                                        "port": port}

    devices, capacitors = [], []
    flatten(subckts, MACRO, {p: rails.get(p, p) for p in top["ports"]}, "", devices, capacitors,
            {bank_name} if bank_name else set())
    for device in devices:
        device["nets"] = [rails.get(n, n) for n in device["nets"]]
    capacitors = [(rails.get(a, a), rails.get(b, b), c) for a, b, c in capacitors]
    if flat_netlist:
        # the flat netlisting carries every capacitor once, the bank's included
        capacitors = flat_capacitors(flat_netlist, set(top["ports"]), rails)

    # the bank's input load: its wiring as capacitance to ground and the gates it drives
    memo, gate_memo = {}, {}
    summary = {}
    tied = {}
    for bank_port, net in bank_ports.items():
        net = flat(net)
        if net in ("vdd", "gnd"):
            continue
        if bank_port.startswith("rbl_bl"):
            tied[net] = "vdd"
            continue
        if bank_port.startswith("dout"):
            tied[net] = "gnd"
            continue
        capacitance, gates, channels = input_load(subckts, bank_cell, bank_port, memo)
        if gate_cells is not None:
            if bank_port not in gate_cells["bank"]["ports"]:
                fail(f"bank port {bank_port} of the layout is not a port of the bank in {gate_netlist}")
            _, gates, channels = input_load(gate_cells, "bank", bank_port, gate_memo)
        if not flat_netlist:
            capacitors.append((net, "gnd", capacitance))
        for (model, width, length), count in gates.items():
            rail = "vdd" if "pfet" in model else "gnd"
            devices.append({"nets": [rail, net, rail, rail], "model": model,
                            "params": {"w": width, "l": length, "m": str(count)}})
        summary[net] = {"wire_ff": round(capacitance, 3), "gates": sum(gates.values()), "channels": channels}
    if bank_cell is None:
        for pin, info in flops.items():
            match = re.fullmatch(r"(addr0|addr1|din0|wmask0)\[(\d+)\]", pin)
            if not match:
                continue
            bank_port = ("bank_wmask0" if match.group(1) == "wmask0" else match.group(1)) + "_" + match.group(2)
            if bank_port not in gate_cells["bank"]["ports"]:
                fail(f"{gate_netlist}: the bank has no port {bank_port}")
            _, gates, channels = input_load(gate_cells, "bank", bank_port, gate_memo)
            for (model, width, length), count in gates.items():
                rail = "vdd" if "pfet" in model else "gnd"
                devices.append({"nets": [rail, info["q"], rail, rail], "model": model,
                                "params": {"w": width, "l": length, "m": str(count)}})
            summary[info["q"]] = {"wire_ff": "in the top level", "gates": sum(gates.values()), "channels": channels}
    for device in devices:
        device["nets"] = [tied.get(n, n) for n in device["nets"]]
    capacitors = [(tied.get(a, a), tied.get(b, b), c) for a, b, c in capacitors]
    for net, info in flops.items():
        if net not in top["ports"]:
            fail(f"{netlist}: flop input {net} is not a pin of {MACRO}")
    return {"devices": devices, "capacitors": capacitors, "flops": flops, "clock_buffers": clock_buffers,
            "bank_load": summary, "subckts": subckts, "controls": controls, "ports": top["ports"]}


def write_deck(model, chosen, work, keep_all=False):
    """Keep what drives the tested flops' outputs and the clock buffers; the rest becomes gate load."""
    tested = [entry["net"] for entries in chosen.values() for entry in entries]
    probes = {model["flops"][net]["q"]: node_name("q_", net) for net in tested}
    probes.update({net: f"clk_buf{port}" for port, net in model["clock_buffers"].items()})
    pins = {net: node_name("in_", net) for net in tested}
    pins.update({"clk0": "clk0", "clk1": "clk1"})
    rails = {"vdd", "gnd"}
    needed = set(probes)
    by_channel = {}
    for number, device in enumerate(model["devices"]):
        nets = device["nets"]
        terminals = [nets[0], nets[2]] if len(nets) == 4 else nets
        for net in terminals:
            by_channel.setdefault(net, []).append(number)
    kept = set(range(len(model["devices"]))) if keep_all else set()
    if keep_all:
        # nets that only reach gates of removed bank blocks float, so they stay on ground
        needed.update(net for net in by_channel if net not in rails)
    queue = list(needed)
    while queue:
        net = queue.pop()
        for number in by_channel.get(net, []):
            if number in kept:
                continue
            kept.add(number)
            nets = model["devices"][number]["nets"]
            for other in nets:
                if other not in rails and other not in needed and other not in pins:
                    needed.add(other)
                    queue.append(other)
    needed |= set(pins)

    # parallel fingers merge into one device, and the gates hanging on kept nets become lumped loads
    merged = {}
    loads = {}
    for number, device in enumerate(model["devices"]):
        nets, params = device["nets"], device["params"]
        multiplier = float(params.get("m", "1"))
        if number in kept and len(nets) == 4:
            key = (device["model"], params.get("w"), params.get("l"), nets[1], nets[3],
                   tuple(sorted((nets[0], nets[2]))))
            entry = merged.setdefault(key, {"nets": nets, "m": 0.0, "geometry": {}})
            entry["m"] += multiplier
            for name in ("ad", "as", "pd", "ps"):
                if name in params:
                    entry["geometry"][name] = entry["geometry"].get(name, 0.0) + float(params[name]) * multiplier
        elif number in kept:
            merged[("other", number)] = {"nets": nets, "device": device}
        elif len(nets) == 4 and nets[1] in needed:
            rail = "vdd" if "pfet" in device["model"] else "gnd"
            key = (device["model"], params.get("w"), params.get("l"), nets[1], rail)
            loads[key] = loads.get(key, 0.0) + multiplier

    names = {"vdd": "vdd", "gnd": "gnd"}
    names.update(pins)
    names.update(probes)

    def node(net):
        if net not in needed and net not in rails and net not in probes:
            return "gnd"
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = []
    for number, (key, entry) in enumerate(merged.items()):
        if key[0] == "other":
            device = entry["device"]
            extra = " ".join(f"{k}={v}" for k, v in device["params"].items())
            lines.append(f"xo{number} " + " ".join(node(n) for n in device["nets"]) + f" {device['model']} {extra}")
            continue
        model_name, width, length = key[:3]
        geometry = " ".join(f"{name}={value / entry['m']:.4g}" for name, value in sorted(entry["geometry"].items()))
        multiplier = entry["m"]
        lines.append(f"xm{number} " + " ".join(node(n) for n in entry["nets"]) + f" {model_name} w={width} "
                     f"l={length} {geometry} m={multiplier:g}")
    for number, ((model_name, width, length, gate, rail), count) in enumerate(sorted(loads.items())):
        lines.append(f"xl{number} {rail} {node(gate)} {rail} {rail} {model_name} w={width} l={length} m={count:g}")
    capacitance = {}
    for a, b, value in model["capacitors"]:
        a, b = node(a), node(b)
        if a == b:
            continue
        key = tuple(sorted((a, b)))
        capacitance[key] = capacitance.get(key, 0.0) + value
    for number, ((a, b), value) in enumerate(sorted(capacitance.items())):
        if value > 0:
            lines.append(f"c{number} {a} {b} {value:.5f}f")
    ports = ["vdd", "gnd"] + sorted(set(pins.values())) + sorted(set(probes.values()))
    header = [f"* {MACRO} input flops and clock buffers, reduced from the extracted netlist",
              f".subckt {MACRO}_inputs " + " ".join(ports)]
    work.mkdir(parents=True, exist_ok=True)
    path = (work / "macro_inputs.spice").resolve()
    path.write_text("\n".join(header + lines + [".ends", ""]))
    (work / "node_names.json").write_text(json.dumps({v: k for k, v in names.items()}, indent=0) + "\n")
    summary = {"devices_extracted": len(model["devices"]), "devices_kept": len(kept),
               "devices_written": len(merged), "gate_loads": len(loads), "capacitors": len(capacitance)}
    return {"path": path, "ports": ports, "pins": pins, "probes": probes, "summary": summary}


# choice of bits from the layout

def read_ext(path):
    uses, nodes = {}, {}
    if not path.is_file():
        fail(f"{path} is missing")
    classes = []
    for line in path.read_text().splitlines():
        if line.startswith("resistclasses"):
            classes = [float(v) for v in line.split()[1:]]
        elif line.startswith("use "):
            words = line.split()
            uses[words[2]] = (words[1], [float(v) for v in words[3:9]])
        elif line.startswith("node "):
            match = re.match(r'node "([^"]+)" (\S+) (\S+) (-?\d+) (-?\d+) (\S+) (.*)', line)
            if match:
                numbers = [float(v) for v in match.group(7).split()]
                pairs = list(zip(numbers[0::2], numbers[1::2]))
                nodes[match.group(1)] = {"c_af": float(match.group(3)), "pairs": pairs}
    return uses, nodes, classes


def wire_figures(node, classes):
    # length from perimeter and resistance from squares, layer by layer
    length, resistance = 0.0, 0.0
    for (area, perimeter), sheet in zip(node["pairs"], classes):
        if area <= 0 or perimeter <= 0:
            continue
        run = perimeter / 2
        length += run * UNIT_UM
        resistance += sheet / 1000 * run * run / area
    return length, resistance


def apply(transform, point):
    a, b, c, d, e, f = transform
    return (a * point[0] + b * point[1] + c, d * point[0] + e * point[1] + f)


def compose(outer, inner):
    a, b, c, d, e, f = outer
    p, q, r, s, t, u = inner
    return [a * p + b * s, a * q + b * t, a * r + b * u + c, d * p + e * s, d * q + e * t, d * r + e * u + f]


def choose_bits(model, extract):
    subckts = model["subckts"]
    top_uses, top_nodes, classes = read_ext(extract / f"{MACRO}.ext")
    flops = model["flops"]

    def flop_position(info):
        array_use = top_uses.get(info["instance"][1:])
        if array_use is None:
            raise KeyError(info["instance"])
        cell_uses, _, _ = read_ext(extract / f"{array_use[0]}.ext")
        array = subckts[array_use[0]]
        for tokens in array["elements"]:
            if tokens[0][0] in "Xx" and not is_device(tokens):
                nets, child, _ = instance_parts(tokens)
                mapping = dict(zip(subckts[child]["ports"], nets))
                data_pin = mapping.get("D") or mapping.get("din_0") or mapping.get("din")
                if data_pin == f"din_{info['index']}" and tokens[0][1:] in cell_uses:
                    inner = cell_uses[tokens[0][1:]][1]
                    return apply(compose(array_use[1], inner), (0, 0))
        raise KeyError(f"{info['instance']} bit {info['index']}")

    def driver_position(port):
        name, nets, child, mapping = model["controls"][port]
        control_uses, _, _ = read_ext(extract / f"{child}.ext")
        for tokens in subckts[child]["elements"]:
            if tokens[0][0] in "Xx" and not is_device(tokens):
                inner_nets, inner_child, _ = instance_parts(tokens)
                if "pdriver" in inner_child and "clk_buf" in inner_nets and tokens[0][1:] in control_uses:
                    return apply(compose(top_uses[name[1:]][1], control_uses[tokens[0][1:]][1]), (0, 0))
        raise KeyError(f"clock buffer of {child}")

    chosen = {}
    for pin, width, clock in INPUTS:
        port = int(clock[-1])
        candidates = []
        for bit in (range(width) if width else [None]):
            net = pin_net(pin, bit)
            node = top_nodes.get(net)
            if net not in flops or node is None:
                fail(f"{pin}: net {net} or its flop not found in the layout")
            length, resistance = wire_figures(node, classes)
            try:
                flop = flop_position(flops[net]) if width else None
                driver = driver_position(port)
            except KeyError as missing:
                fail(f"{pin}: no placement for {missing} in the extracted layout")
            clock_um = (abs(flop[0] - driver[0]) + abs(flop[1] - driver[1])) * UNIT_UM if flop else 0.0
            candidates.append({"net": net, "bit": bit, "wire_um": round(length, 1), "wire_ohm": round(resistance, 1),
                               "wire_ff": round(node["c_af"] / 1000, 2), "clock_um": round(clock_um, 1),
                               "score_um": round(length - clock_um, 1)})
        candidates.sort(key=lambda c: c["score_um"], reverse=True)
        chosen[pin] = candidates[:1] + (candidates[-1:] if len(candidates) > 1 else [])
    return chosen


# testbench

def ramp(slew):
    return slew / 0.8


def pwl(points):
    return " ".join(f"{t:.5f}n {v:.4f}" for t, v in points)


class Plan:
    """Times of every clock edge and of every data change in one simulation."""

    def __init__(self, corner, lead, groups=None):
        self.vdd = CORNERS[corner]["vdd"]
        self.lead = lead
        self.edges = []
        time_now = 2.0
        for related, data in groups or [(r, d) for r in SLEWS for d in SLEWS]:
            for kind, value in SEQUENCE:
                self.edges.append({"time": time_now, "related": related, "data": data, "kind": kind, "value": value})
                time_now += PERIOD
        self.stop = time_now + 0.2

    def clock(self):
        points = [(0.0, 0.0)]
        for edge in self.edges:
            half = ramp(edge["related"]) / 2
            rise, fall = edge["time"], edge["time"] + PERIOD / 2
            points += [(rise - half, 0.0), (rise + half, self.vdd), (fall - half, self.vdd), (fall + half, 0.0)]
        return pwl(points)

    def data(self, offsets):
        """offsets: (related, data, kind, value) -> setup or hold time in ns for that test edge."""
        level = 0
        changes = []
        for edge in self.edges:
            # data that only prepares the next test changes halfway between two windows
            middle = edge["time"] - PERIOD + self.lead + WINDOW - EARLY + (PERIOD - WINDOW) / 2
            value = edge["value"]
            if edge["kind"] == "setup":
                if level != 1 - value:
                    changes.append((middle, 1 - value, edge["data"]))
                key = (edge["related"], edge["data"], "setup", value)
                changes.append((edge["time"] - offsets[key], value, edge["data"]))
                level = value
            elif edge["kind"] == "hold":
                if level != value:
                    changes.append((middle, value, edge["data"]))
                key = (edge["related"], edge["data"], "hold", value)
                changes.append((edge["time"] + offsets[key], 1 - value, edge["data"]))
                level = 1 - value
            elif level != value:
                changes.append((middle, value, edge["data"]))
                level = value
        points = [(0.0, 0.0)]
        current = 0.0
        for when, value, slew in changes:
            half = ramp(slew) / 2
            if when - half <= points[-1][0] + 0.01:
                raise Undecided(f"data changes out of order at {when:.3f} ns")
            points += [(when - half, current), (when + half, value * self.vdd)]
            current = value * self.vdd
        return pwl(points)


def instance_line(deck, connections):
    lines = []
    text = "xmacro " + " ".join(connections.get(port, port) for port in deck["ports"]) + f" {MACRO}_inputs"
    while len(text) > 200:
        cut = text.rfind(" ", 0, 200)
        lines.append(text[:cut])
        text = "+ " + text[cut + 1:]
    return lines + [text]


def testbench(corner, deck, plan, pins, offsets, title):
    settings = CORNERS[corner]
    lines = [title, f".lib {MODELS} {settings['lib']}", f".include {deck['path']}", f".temp {settings['temp']}",
             f"vsupply supply 0 {settings['vdd']}", f"vclk clock 0 pwl({plan.clock()})"]
    for pin in pins:
        lines.append(f"v{pin['node']} {pin['node']} 0 pwl({plan.data(offsets[pin['net']])})")
    lines += instance_line(deck, {"vdd": "supply", "gnd": "0", "clk0": "clock", "clk1": "clock"})
    saves = ["v(clock)"] + [f"v({probe})" for probe in sorted(set(deck["probes"].values()))]
    lines += [".options method=gear maxord=2 klu",
              ".control", "set wr_singlescale", "set wr_vecnames", "option numdgt=7",
              "save " + " ".join(saves),
              f"tran 2p {plan.stop:.3f}n 0 10p",
              "wrdata waves.txt " + " ".join(saves), "quit 0", ".endc", ".end", ""]
    return "\n".join(lines)


def simulate(folder, deck, ngspice, timeout, name="deck.sp"):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("waves.txt", "ngspice.log"):
        (folder / stale).unlink(missing_ok=True)
    (folder / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
    (folder / name).write_text(deck)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    started = time.time()
    with (folder / "ngspice.log").open("w") as log:
        try:
            result = subprocess.run([ngspice, "-b", name], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise Undecided(f"{folder}: ngspice passed the {timeout} s limit")
        except OSError as error:
            raise Undecided(f"{folder}: ngspice did not start ({error})")
    text = (folder / "ngspice.log").read_text(errors="replace")
    bad = [line for line in text.splitlines()
           if re.search(r"\berror\b|aborted|timestep too small|singular matrix|unknown subckt|could not find|"
                        r"unable to find", line, re.I)]
    if result.returncode != 0 or bad:
        detail = bad[0].strip() if bad else f"exit {result.returncode}"
        raise Undecided(f"{folder}: simulation failed ({detail})")
    return read_waves(folder / "waves.txt"), time.time() - started


def read_waves(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Undecided(f"{path} is missing or empty")
    rows = path.read_text().split("\n")
    names = rows[0].split()
    columns = {name: [] for name in names}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split()
        if not fields:
            continue
        if len(fields) != len(names):
            raise Undecided(f"{path}:{number}: {len(fields)} fields, expected {len(names)}")
        for name, field in zip(names, fields):
            columns[name].append(float(field))
    if len(columns.get("time", [])) < 100:
        raise Undecided(f"{path} holds too few points")
    columns["time"] = [t * 1e9 for t in columns["time"]]
    return columns


def crossing(time_ns, values, level, start, stop, rising=None):
    for i in range(1, len(time_ns)):
        if time_ns[i] <= start:
            continue
        if time_ns[i - 1] >= stop:
            return None
        before, after = values[i - 1] - level, values[i] - level
        if before == 0 or before * after > 0:
            continue
        if rising is True and after < before or rising is False and after > before:
            continue
        return time_ns[i - 1] + (time_ns[i] - time_ns[i - 1]) * before / (before - after)
    return None


def value_at(time_ns, values, when):
    low, high = 0, len(time_ns) - 1
    while high - low > 1:
        middle = (low + high) // 2
        if time_ns[middle] < when:
            low = middle
        else:
            high = middle
    fraction = (when - time_ns[low]) / (time_ns[high] - time_ns[low])
    return values[low] + fraction * (values[high] - values[low])


def judge(columns, plan, pin, reference=None):
    """Clock-to-output of every test edge, or None where the flop missed the value."""
    vdd = plan.vdd
    q = columns.get(f"v({pin['q_node']})")
    if q is None:
        raise Undecided(f"{pin['net']}: output {pin['q_node']} not in the waveforms")
    time_ns = columns["time"]
    results = {}
    for index, edge in enumerate(plan.edges):
        after = edge["time"] + PERIOD
        settled = value_at(time_ns, q, after - 0.02)
        if edge["kind"] == "refresh":
            if abs(settled - edge["value"] * vdd) > LEVEL * vdd:
                raise Undecided(f"{pin['net']}: refresh edge at {edge['time']:.1f} ns left {settled:.3f} V")
            continue
        key = (edge["related"], edge["data"], edge["kind"], edge["value"])
        before = value_at(time_ns, q, edge["time"])
        if abs(before - (1 - edge["value"]) * vdd) > LEVEL * vdd:
            raise Undecided(f"{pin['net']}: output is {before:.3f} V before the {edge['kind']} edge at "
                            f"{edge['time']:.1f} ns")
        rising = edge["value"] == 1
        arrival = crossing(time_ns, q, vdd / 2, edge["time"], after, rising)
        passed = arrival is not None and abs(settled - edge["value"] * vdd) <= LEVEL * vdd
        if passed and crossing(time_ns, q, vdd / 2, arrival + 0.001, after, not rising) is not None:
            passed = False
        delay = arrival - edge["time"] if passed else None
        if passed and reference is not None and delay > PUSHOUT * reference[key]:
            passed = False
        results[key] = delay if passed else None
    return results


def characterize(corner, model, deck, chosen, args, status):
    work = args.work / corner
    work.mkdir(parents=True, exist_ok=True)
    pins = []
    for pin, entries in chosen.items():
        for entry in entries:
            net = entry["net"]
            flop = model["flops"][net]
            pins.append({"pin": pin, "net": net, "bit": entry["bit"], "node": deck["pins"][net],
                         "q_node": deck["probes"][flop["q"]], "clock": f"clk{flop['port']}"})
    keys = [(related, data, kind, value) for related, data in args.groups
            for kind in ("setup", "hold") for value in (1, 0)]

    # a short first run at the middle slews gives the clock buffer delay
    probe_plan = Plan(corner, 0.0, [(SLEWS[len(SLEWS) // 2], SLEWS[len(SLEWS) // 2])])
    longest = {pin["net"]: {key: EARLY if key[2] == "setup" else WINDOW - EARLY for key in keys} for pin in pins}
    columns, seconds = simulate(work / "probe", testbench(corner, deck, probe_plan, pins, longest,
                                                           f"sram input flops, clock buffer delay, {corner}"),
                                args.ngspice, args.timeout)
    buffer_delays = []
    for port, net in model["clock_buffers"].items():
        node = deck["probes"][net]
        if f"v({node})" not in columns:
            raise Undecided(f"{corner}: clk_buf{port} not in the waveforms")
        for edge in probe_plan.edges:
            arrival = crossing(columns["time"], columns[f"v({node})"], probe_plan.vdd / 2, edge["time"],
                               edge["time"] + PERIOD / 2, True)
            if arrival is None:
                raise Undecided(f"{corner}: clk_buf{port} does not rise after the edge at {edge['time']:.1f} ns")
            buffer_delays.append(arrival - edge["time"])
    lead = round(max(buffer_delays), 2)
    say(f"{corner}: clock pin to clk_buf {min(buffer_delays):.3f} to {max(buffer_delays):.3f} ns "
        f"(first run {seconds:.0f} s)", status)
    first = {pin["net"]: judge(columns, probe_plan, pin) for pin in pins}
    if args.probe_only:
        return {"buffer_delays": buffer_delays, "clock_to_q": first}

    # bracket of every test: setup in [-lead-1.0, -lead+1.56], hold in [lead-1.56, lead+1.0]
    plan = Plan(corner, lead, args.groups)
    brackets = {}
    for pin in pins:
        for key in keys:
            if key[2] == "setup":
                brackets[(pin["net"], key)] = [-lead - (WINDOW - EARLY), -lead + EARLY]
            else:
                brackets[(pin["net"], key)] = [lead - EARLY, lead + (WINDOW - EARLY)]
    passing = {name: {key: brackets[(name, key)][1] for key in keys} for name in longest}
    columns, seconds = simulate(work / "reference", testbench(corner, deck, plan, pins, passing,
                                                              f"sram input flops, reference, {corner}"),
                                args.ngspice, args.timeout)
    reference = {}
    for pin in pins:
        results = judge(columns, plan, pin)
        missed = [key for key, delay in results.items() if delay is None]
        if missed:
            raise Undecided(f"{corner}: {pin['net']} misses its value at the long setup and hold {missed[0]}")
        reference[pin["net"]] = results
    say(f"{corner}: reference run passed ({seconds:.0f} s), bisecting", status)

    iterations = math.ceil(math.log2(WINDOW / args.resolution))
    tested = {(pin["net"], key): False for pin in pins for key in keys}
    for iteration in range(iterations):
        middle = {name: {key: sum(brackets[(name, key)]) / 2 for key in keys} for name in longest}
        columns, seconds = simulate(work / f"step{iteration:02d}",
                                    testbench(corner, deck, plan, pins, middle,
                                              f"sram input flops, bisection step {iteration}, {corner}"),
                                    args.ngspice, args.timeout)
        for pin in pins:
            results = judge(columns, plan, pin, reference[pin["net"]])
            for key, delay in results.items():
                bracket = brackets[(pin["net"], key)]
                if delay is None:
                    bracket[0] = middle[pin["net"]][key]
                else:
                    bracket[1] = middle[pin["net"]][key]
                    tested[(pin["net"], key)] = True
        say(f"{corner}: bisection step {iteration + 1} of {iterations} done ({seconds:.0f} s)", status)

    # a bound that never moved was not found inside the bracket
    for (name, key), (low, high) in brackets.items():
        setup_end, hold_end = -lead - (WINDOW - EARLY), lead - EARLY
        if not tested[(name, key)]:
            raise Undecided(f"{corner}: {name} {key}: no passing point inside the bracket, the bound is longer "
                            f"than the reference")
        if abs(low - (setup_end if key[2] == "setup" else hold_end)) < 1e-9:
            raise Undecided(f"{corner}: {name} {key}: every point passed, the bound lies below the bracket")

    capacitance = measure_capacitance(corner, deck, pins, args, work, status)
    return {"brackets": brackets, "reference": reference, "lead": lead, "pins": pins,
            "capacitance": capacitance, "iterations": iterations}


def measure_capacitance(corner, deck, pins, args, work, status):
    settings = CORNERS[corner]
    vdd = settings["vdd"]
    targets = [(pin["net"], pin["node"]) for pin in pins] + [("clk0", "clk0"), ("clk1", "clk1")]
    step, rise = 3.0, 0.1
    lines = [f"sram input pin capacitance, {corner}", f".lib {MODELS} {settings['lib']}",
             f".include {deck['path']}", f".temp {settings['temp']}", f"vsupply supply 0 {vdd}"]
    windows = {}
    for number, (net, node) in enumerate(targets):
        start = 1.0 + number * 2 * step
        windows[net] = (node, start)
        points = [(0, 0), (start, 0), (start + rise, vdd), (start + step, vdd), (start + step + rise, 0)]
        lines.append(f"v{node} {node} 0 pwl({pwl(points)})")
    lines += instance_line(deck, {"vdd": "supply", "gnd": "0"})
    stop = 1.0 + len(targets) * 2 * step + 0.5
    currents = [f"i(v{node})" for node, _ in windows.values()]
    lines += [".options method=gear maxord=2 klu", ".control", "set wr_singlescale", "set wr_vecnames",
              "option numdgt=7", "save " + " ".join(currents), f"tran 1p {stop:.3f}n 0 5p",
              "wrdata waves.txt " + " ".join(currents), "quit 0", ".endc", ".end", ""]
    columns, seconds = simulate(work / "capacitance", "\n".join(lines), args.ngspice, args.timeout)
    time_ns = columns["time"]
    found = {}
    for net, (node, start) in windows.items():
        current = columns.get(f"i(v{node})")
        if current is None:
            raise Undecided(f"{corner}: current of v{node} not in the waveforms")
        charges = []
        for low, high in ((start - 0.05, start + step - 0.05), (start + step - 0.05, start + 2 * step - 0.05)):
            charge = 0.0
            for i in range(1, len(time_ns)):
                if time_ns[i - 1] >= low and time_ns[i] <= high:
                    charge += (current[i] + current[i - 1]) / 2 * (time_ns[i] - time_ns[i - 1]) * 1e-9
            charges.append(abs(charge))
        found[net] = max(charges) / vdd * 1e12
    say(f"{corner}: pin capacitance measured ({seconds:.0f} s)", status)
    return found


def grid(values):
    """3 by 3 table over SLEWS from the measured points, edge points between two measured corners filled in."""
    table = [[values.get((r, d)) for d in SLEWS] for r in SLEWS]
    filled = []
    for i, r in enumerate(SLEWS):
        for j, d in enumerate(SLEWS):
            if table[i][j] is not None:
                continue
            if i in (0, len(SLEWS) - 1):
                low, high, share = table[i][0], table[i][-1], (d - SLEWS[0]) / (SLEWS[-1] - SLEWS[0])
            elif j in (0, len(SLEWS) - 1):
                low, high, share = table[0][j], table[-1][j], (r - SLEWS[0]) / (SLEWS[-1] - SLEWS[0])
            else:
                low = high = None
            if low is None or high is None:
                raise Undecided(f"grid point {r}, {d} was not measured and cannot be filled in")
            table[i][j] = low + share * (high - low)
            filled.append([r, d])
    return [[round(v, 4) for v in row] for row in table], filled


def write_inputs(corner, result, chosen, deck, args):
    data = {"corner": corner, "related_slews_ns": SLEWS, "data_slews_ns": SLEWS, "setup_ns": {}, "hold_ns": {},
            "capacitance_pf": {}}
    per_bit = {}
    filled = []
    for pin, width, clock in INPUTS:
        nets = [entry["net"] for entry in chosen[pin]]
        for kind, key in (("setup", "setup_ns"), ("hold", "hold_ns")):
            data[key][pin] = {}
            # a hold test that captures 0 sees the data rise after the edge
            for edge, value in ((("rise", 1), ("fall", 0)) if kind == "setup" else (("rise", 0), ("fall", 1))):
                worst = {(r, d): max(result["brackets"][(net, (r, d, kind, value))][1] for net in nets)
                         for r, d in args.groups}
                data[key][pin][edge], filled = grid(worst)
                for net in nets:
                    per_bit.setdefault(net, {}).setdefault(kind, {})[edge] = grid(
                        {(r, d): result["brackets"][(net, (r, d, kind, value))][1] for r, d in args.groups})[0]
        data["capacitance_pf"][pin] = round(max(result["capacitance"][net] for net in nets), 6)
    for clock in ("clk0", "clk1"):
        data["capacitance_pf"][clock] = round(result["capacitance"][clock], 6)
    data["filled_in"] = filled
    data["bits"] = chosen
    data["per_bit_ns"] = per_bit
    data["clock_buffer_ns"] = result["lead"]
    data["reference_clock_to_q_ns"] = {net: {f"{k[2]}_captures{k[3]}_{k[0]}_{k[1]}": round(v, 4)
                                             for k, v in delays.items()}
                                       for net, delays in result["reference"].items()}
    data["deck"] = dict(deck["summary"], runs=str(args.work / corner), bisection_steps=result["iterations"],
                        resolution_ns=args.resolution)
    target = args.out / corner / "inputs.json"
    target.parent.mkdir(parents=True, exist_ok=True)
    temporary = target.with_suffix(".json.tmp")
    temporary.write_text(json.dumps(data, indent=1) + "\n")
    os.replace(temporary, target)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=EXTRACT / f"{MACRO}.spice")
    parser.add_argument("--extract", type=Path, default=EXTRACT)
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--grid", choices=("full", "sparse"), default="full",
                        help="sparse: the four corners of the slew grid and its centre")
    parser.add_argument("--out", type=Path, default=Path("build/sram/char"))
    parser.add_argument("--work", type=Path, default=Path("/tmp/sram_char_inputs"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--resolution", type=float, default=RESOLUTION)
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--stub", type=Path, help="extract the macro here with the bank's blocks removed and use it")
    parser.add_argument("--bank-gates", type=Path, help="netlist whose bank subcircuit gives the gates on the bank's "
                        "inputs (the kit's schematic netlist with --stub)")
    parser.add_argument("--flat-capacitance", action="store_true", help="take every capacitor from a flat "
                        "netlisting of the same .ext files instead of the hierarchical netlist")
    parser.add_argument("--capacitance-from", type=Path, help=argparse.SUPPRESS)
    parser.add_argument("--select-only", action="store_true")
    parser.add_argument("--probe-only", action="store_true", help="stop after the first run at the middle slews")
    parser.add_argument("--keep-all", action="store_true", help="keep every device of the top level in the deck")
    args = parser.parse_args()

    corners = args.corners.split(",")
    unknown = [name for name in corners if name not in CORNERS]
    if unknown:
        fail(f"unknown corner {', '.join(unknown)}")
    if args.stub:
        args.extract = extract_stub(args.stub.resolve(), args.timeout)
        args.netlist = args.extract / f"{MACRO}.spice"
        args.bank_gates = args.bank_gates or KIT_NETLIST
    for path in (args.netlist, MODELS) + ((args.bank_gates,) if args.bank_gates else ()):
        if not path.is_file():
            fail(f"{path} is missing")
    log = args.extract.parent / "extract.log"
    if args.netlist.resolve() == (EXTRACT / f"{MACRO}.spice").resolve() and (
            not log.is_file() or "sram_extract: done" not in log.read_text(errors="replace").splitlines()):
        fail(f"{log} has no line 'sram_extract: done'")
    args.groups = [(r, d) for r in SLEWS for d in SLEWS]
    if args.grid == "sparse":
        ends = (SLEWS[0], SLEWS[-1])
        args.groups = [(r, d) for r, d in args.groups if (r in ends and d in ends) or (r, d) == (SLEWS[1], SLEWS[1])]
    args.work = args.work.resolve()
    args.netlist = args.netlist.resolve()
    status = args.out / "STATUS_inputs.txt"
    args.out.mkdir(parents=True, exist_ok=True)

    if args.flat_capacitance:
        args.capacitance_from = flat_netlisting(args.extract, args.work / "flat", args.timeout)
    model = analyse(args.netlist, args.bank_gates, args.capacitance_from)
    chosen = choose_bits(model, args.extract)
    for pin, entries in chosen.items():
        say(f"{pin}: " + "; ".join(f"{e['net']} wire {e['wire_um']} um {e['wire_ff']} fF {e['wire_ohm']} ohm, "
                                   f"clock {e['clock_um']} um" for e in entries))
    deck = write_deck(model, chosen, args.work, args.keep_all)
    say("reduced deck: " + ", ".join(f"{k} {v}" for k, v in deck["summary"].items()), status)
    (args.work / "selection.json").write_text(json.dumps({"bits": chosen, "bank_load": model["bank_load"],
                                                          "deck": deck["summary"]}, indent=1) + "\n")
    if args.select_only:
        return

    errors = {}

    def run(corner):
        try:
            result = characterize(corner, model, deck, chosen, args, status)
            if args.probe_only:
                delays = result["buffer_delays"]
                say(f"{corner}: clk_buf {min(delays):.4f} to {max(delays):.4f} ns after the clock pins")
                for net, figures in result["clock_to_q"].items():
                    say(f"{corner}: {net} " + " ".join(f"{k[2]}{k[3]} {v:.4f}" if v is not None else f"{k[2]}{k[3]} -"
                                                       for k, v in figures.items()))
                return
            target = write_inputs(corner, result, chosen, deck, args)
            say(f"{corner}: wrote {target}", status)
        except Undecided as error:
            errors[corner] = str(error)
            say(f"{corner}: failed, {error}", status)

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3, len(corners)))) as pool:
        list(pool.map(run, corners))
    if errors:
        fail("; ".join(errors.values()))


if __name__ == "__main__":
    main()
