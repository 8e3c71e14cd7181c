#!/usr/bin/env python3
"""Finds reset-domain crossings in the RTL: a register that one reset clears at any time, feeding a register that
the same reset leaves alone."""

import argparse
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from itertools import product
from pathlib import Path

GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_",
         "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}
FLOP = re.compile(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR)_[PN01]+_$")
ASYNC_PINS = {"DFF": ["R"], "DFFE": ["R"], "SDFF": [], "SDFFE": [], "SDFFCE": [], "DFFSR": ["S", "R"],
              "DFFSRE": ["S", "R"], "ALDFF": ["L"], "ALDFFE": ["L"], "DLATCH": ["R"], "DLATCHSR": ["S", "R"]}
BIT_INDEX = re.compile(r"(\[\d+\])+$")
INDEX = re.compile(r"\[\d+\]")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def glob(pattern):
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)) + "$")


def load_config(path):
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    known = {"reset", "test_inputs", "synchronizer", "cell", "crossing", "kept"}
    unknown = sorted(set(config) - known)
    if unknown:
        fail(f"{path}: unknown keys {', '.join(unknown)}")
    if not config.get("reset") or not config.get("synchronizer"):
        fail(f"{path} names no reset or no synchronizer")
    for entry in config.get("crossing", []):
        if not entry.get("to") or not entry.get("from") or not entry.get("reason", "").strip():
            fail(f"{path}: a listed crossing needs to, from and a reason")
    for entry in config.get("kept", []):
        if not entry.get("register") or not entry.get("reset") or not entry.get("reason", "").strip():
            fail(f"{path}: a kept register needs register, reset and a reason")
    for entry in config.get("cell", []):
        if entry.get("kind") not in ("logic", "clock_gate", "memory"):
            fail(f"{path}: cell {entry.get('name')} has kind {entry.get('kind')}")
    return config


def elaborate(args, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "design.json"
    log = work / "yosys.log"
    netlist.unlink(missing_ok=True)
    libs = "".join(f"read_liberty -lib {lib}; " for lib in args.lib)
    files = " ".join(str(path) for path in args.files)
    script = (f"{libs}read_slang --ignore-assertions --keep-hierarchy --top {args.top} {files}; "
              f"hierarchy -top {args.top}; setattr -set module_port 1 x:*; proc; flatten -scopename; opt_expr; "
              f"opt_dff -nodffe -nosdff; memory_map; opt_expr; opt_clean; wreduce; techmap; opt_clean; "
              f"write_json {netlist}")
    command = [args.yosys, "-q", "-l", str(log), "-p", script]
    (work / "yosys.cmd").write_text(" ".join(command[:-1]) + f" -p '{script}'\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"{args.yosys} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"elaboration took over {args.timeout} s, log in {log}")
    if result.returncode != 0 or not netlist.is_file():
        tail = (result.stdout + result.stderr).strip().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"elaboration failed (exit {result.returncode}), log in {log}")
    return json.loads(netlist.read_text())


class Design:
    def __init__(self, netlist, top, config):
        if top not in netlist["modules"]:
            fail(f"{top} is not in the elaborated netlist")
        self.modules = netlist["modules"]
        module = self.modules[top]
        self.cells = module["cells"]
        self.test_inputs = set(config.get("test_inputs", []))
        self.port_of = {}
        for port, entry in module["ports"].items():
            for bit in entry["bits"]:
                self.port_of[bit] = port
        missing = sorted((self.test_inputs | {r["port"] for r in config["reset"]}) - set(module["ports"]))
        if missing:
            fail(f"no top-level port {', '.join(missing)}")

        # net names, with a module's ports marked, since a port is only another name for what drives it
        self.names = defaultdict(list)
        for name, entry in module["netnames"].items():
            if not entry.get("hide_name"):
                port = "module_port" in entry.get("attributes", {})
                for index, bit in enumerate(entry["bits"]):
                    if isinstance(bit, int):
                        self.names[bit].append((name if len(entry["bits"]) == 1 else f"{name}[{index}]", port))

        # instance paths and their modules, kept by the flattening
        self.scope_module = {"": top}
        for cell in self.cells.values():
            if cell["type"] == "$scopeinfo":
                self.scope_module[cell["attributes"]["hdlname"].replace(" ", ".")] = cell["attributes"]["module"]

        # every cell output bit and its driver; every input bit and its readers
        kinds = [(glob(entry["name"]), entry) for entry in config.get("cell", [])]
        self.driver = {}
        self.readers = defaultdict(list)
        self.storage = {}
        unknown = set()
        for name, cell in self.cells.items():
            kind = self.kind(cell, kinds)
            if kind is None:
                unknown.add(cell["type"])
                continue
            directions = cell["port_directions"]
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions[pin] == "output":
                        self.driver[bit] = name
                    else:
                        self.readers[bit].append((name, pin))
            if kind[0] in ("flop", "clock_gate", "memory"):
                self.storage[name] = kind
        if unknown:
            fail(f"cells of unknown kind: {', '.join(sorted(unknown))}")
        if not self.storage:
            fail("the elaborated design holds no register")

    @staticmethod
    def kind(cell, kinds):
        kind = cell["type"]
        if kind in GATES:
            return ("logic",)
        if kind == "$scopeinfo":
            return ("scope",)
        flop = FLOP.match(kind)
        if flop:
            return ("flop", flop.group(1))
        for pattern, entry in kinds:
            if pattern.match(kind):
                clocks = entry.get("clock", [])
                return (entry["kind"], [clocks] if isinstance(clocks, str) else clocks)
        return None

    def inputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"
                for bit in bits]

    def clock_pins(self, name):
        kind = self.storage[name]
        if kind[0] == "flop":
            return ["E"] if kind[1].startswith("DLATCH") else ["C"]
        return kind[1]

    def async_pins(self, name):
        kind = self.storage[name]
        if kind[0] != "flop":
            return []
        return [pin for pin in ASYNC_PINS[kind[1]] if pin in self.cells[name]["connections"]]

    def data_bits(self, name):
        """Every input bit that the register takes on its clock: data, enable and synchronous reset."""
        cell = self.cells[name]
        skip = set(self.clock_pins(name)) | set(self.async_pins(name))
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input" and pin not in skip for bit in bits]

    def register(self, name):
        """The register's RTL name, without its bit index, and with [*] for the index of a generated instance."""
        cell = self.cells[name]
        if self.storage[name][0] != "flop":
            return name
        scope = cell["attributes"].get("scopename", "").replace(" ", ".")
        prefix = scope + "." if scope else ""
        candidates = self.names.get(cell["connections"]["Q"][0], [])
        inside = [(n, port) for n, port in candidates if n.startswith(prefix) and "." not in n[len(prefix):]]
        for group in ([n for n, port in inside if not port], [n for n, _ in inside], [n for n, _ in candidates]):
            if group:
                return INDEX.sub("[*]", BIT_INDEX.sub("", sorted(group, key=lambda n: (len(n), n))[0]))
        return name

    def source(self, name):
        """File and line of the register's process."""
        return self.cells[name]["attributes"].get("src", "").split("|")[0].rsplit(".", 1)[0]

    def trace_ports(self, bit):
        """Input ports behind a clock bit, through logic and clock gates, leaving out test inputs."""
        ports = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_of:
                if self.port_of[bit] not in self.test_inputs:
                    ports.add(self.port_of[bit])
                continue
            driver = self.driver.get(bit)
            if driver is None:
                continue
            kind = self.storage.get(driver)
            if kind is None:
                stack.extend(self.inputs(driver))
            elif kind[0] == "clock_gate":
                for pin in kind[1]:
                    stack.extend(self.cells[driver]["connections"][pin])
            else:
                return None
        return ports


def evaluate(design, bit, values, memo):
    """The value of a bit, given the values of the leaves of its cone."""
    if bit in values:
        return values[bit]
    if bit in ("0", "1"):
        return int(bit)
    if bit in memo:
        return memo[bit]
    cell = design.cells[design.driver[bit]]
    pins = {pin: evaluate(design, bits[0], values, memo) for pin, bits in cell["connections"].items()
            if cell["port_directions"][pin] == "input"}
    kind = cell["type"]
    a, b = pins.get("A"), pins.get("B")
    result = {
        "$_BUF_": lambda: a, "$_NOT_": lambda: 1 - a, "$_AND_": lambda: a & b, "$_OR_": lambda: a | b,
        "$_XOR_": lambda: a ^ b, "$_NAND_": lambda: 1 - (a & b), "$_NOR_": lambda: 1 - (a | b),
        "$_XNOR_": lambda: 1 - (a ^ b), "$_ANDNOT_": lambda: a & (1 - b), "$_ORNOT_": lambda: a | (1 - b),
        "$_MUX_": lambda: b if pins["S"] else a, "$_NMUX_": lambda: 1 - (b if pins["S"] else a),
        "$_AOI3_": lambda: 1 - ((a & b) | pins["C"]), "$_OAI3_": lambda: 1 - ((a | b) & pins["C"]),
        "$_AOI4_": lambda: 1 - ((a & b) | (pins["C"] & pins["D"])),
        "$_OAI4_": lambda: 1 - ((a | b) & (pins["C"] | pins["D"])),
    }[kind]()
    memo[bit] = result
    return result


def leaves(design, bit):
    """Register outputs, ports and constants that a bit's logic cone reads."""
    found = set()
    stack = [bit]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or bit in ("0", "1", "x", "z"):
            continue
        seen.add(bit)
        driver = design.driver.get(bit)
        if bit in design.port_of or driver is None or driver in design.storage:
            found.add(bit)
        else:
            stack.extend(design.inputs(driver))
    return found


def kept_problems(design, domains, config):
    """A register that keeps its value through a reset may change at that reset's edge when its next value reads
    registers that the reset clears: each of them can take its reset value at that edge on its own. It is safe
    only if a register that no reset clears, sampled before the edge, holds it."""
    problems = []
    for entry in config.get("kept", []):
        pattern = glob(entry["register"])
        flops = [name for name in design.storage if design.storage[name][0] == "flop"
                 and pattern.match(design.register(name))]
        if not flops:
            problems.append(f"kept register {entry['register']} matches no register")
            continue
        for name in flops:
            if domains[name]:
                problems.append(f"kept register {design.register(name)} has a reset")
                continue
            cell = design.cells[name]
            q = cell["connections"]["Q"][0]
            d = cell["connections"]["D"][0]
            inputs = leaves(design, d)
            cleared = [bit for bit in inputs if design.driver.get(bit) in design.storage
                       and entry["reset"] in domains[design.driver[bit]]]
            if not cleared:
                continue
            free = [bit for bit in inputs if bit != q and design.driver.get(bit) in design.storage
                    and design.storage[design.driver[bit]][0] == "flop" and not domains[design.driver[bit]]]
            order = sorted(inputs | {q}, key=str)
            if len(order) > 16:
                problems.append(f"kept register {design.register(name)}: its next value reads {len(order)} bits")
                continue
            held = False
            for blocker in free:
                for value in (0, 1):
                    rest = [bit for bit in order if bit != blocker]
                    if all(evaluate(design, d, dict(zip(rest, bits)) | {blocker: value}, {}) ==
                           dict(zip(rest, bits))[q]
                           for bits in product((0, 1), repeat=len(rest))):
                        held = True
            if not held:
                sources = sorted({design.register(design.driver[bit]) for bit in cleared})
                problems.append(f"kept register {design.register(name)} can change at the edge of {entry['reset']}: "
                                f"its next value reads {', '.join(sources)}, and no register that the reset "
                                f"leaves alone holds it")
    return problems


def reset_domains(design, config):
    """The resets whose assertion clears each register at once, traced through reset synchronizers to the ports."""
    reset_ports = {entry["port"] for entry in config["reset"]}
    domains = {}
    problems = []

    def of_register(name, chain):
        if name in domains:
            return domains[name]
        if name in chain:
            problems.append(f"reset loop through {design.register(name)}")
            return frozenset()
        roots = set()
        for pin in design.async_pins(name):
            for bit in design.cells[name]["connections"][pin]:
                roots |= of_bit(bit, chain | {name})
        domains[name] = frozenset(roots)
        return domains[name]

    def of_bit(bit, chain):
        roots = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in design.port_of:
                port = design.port_of[bit]
                if port in reset_ports:
                    roots.add(port)
                elif port not in design.test_inputs:
                    problems.append(f"port {port} reaches an asynchronous reset but is not a reset input")
                continue
            driver = design.driver.get(bit)
            if driver is None:
                continue
            kind = design.storage.get(driver)
            if kind is None:
                stack.extend(design.inputs(driver))
            elif kind[0] == "flop":
                # a reset synchronizer passes the assertion of its own reset straight through
                inner = of_register(driver, chain)
                roots |= inner if inner else {design.register(driver)}
            else:
                problems.append(f"{driver} ({design.cells[driver]['type']}) drives an asynchronous reset")
        return roots

    for name in design.storage:
        of_register(name, frozenset())
    return domains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", type=Path, help="RTL sources")
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--lib", action="append", default=[], type=Path, help="Liberty of the kit cells in the RTL")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    for path in args.files + args.lib:
        if not path.is_file():
            fail(f"{path} is missing")

    config = load_config(args.config)
    design = Design(elaborate(args, args.work), args.top, config)
    domains, problems = reset_domains(design, config)

    # clocks, and the reset of each clock's own domain
    own_reset = {entry["clock"]: frozenset([entry["port"]]) for entry in config["reset"]}
    clock_of = {}
    for name in design.storage:
        clocks = set()
        for pin in design.clock_pins(name):
            for bit in design.cells[name]["connections"].get(pin, []):
                ports = design.trace_ports(bit)
                if ports is None:
                    problems.append(f"the clock of {design.register(name)} comes from a register")
                    ports = set()
                clocks |= ports
        if len(clocks) != 1 or next(iter(clocks)) not in own_reset:
            problems.append(f"{design.register(name)} has clocks {sorted(clocks)}, not one clock with a reset")
            continue
        clock_of[name] = next(iter(clocks))
    for problem in sorted(set(problems)):
        print(f"FAIL {problem}")
    if problems:
        fail("the reset domains could not be found")

    # A register without reset belongs to the domain of its clock's reset, since nothing in it is meant to
    # outlive that reset. As a source it never changes asynchronously.
    home = {name: domains[name] or own_reset[clock_of[name]] for name in design.storage}
    counts = defaultdict(int)
    for name, roots in domains.items():
        counts["+".join(sorted(roots)) or "none"] += 1
    print("registers by reset: " + ", ".join(f"{key} {counts[key]}" for key in sorted(counts)))
    for entry in config["reset"]:
        if not any(entry["port"] in roots for roots in domains.values()):
            fail(f"{entry['port']} clears no register")

    # Reset sets of the sources in each bit's cone, found once for every bit.
    cone = {}

    def cone_resets(bit):
        if not isinstance(bit, int):
            return frozenset()
        stack = [bit]
        active = set()
        while stack:
            current = stack[-1]
            if current in cone:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if current in design.port_of or driver is None:
                cone[current] = frozenset()
            elif driver in design.storage:
                roots = domains[driver] if design.storage[driver][0] == "flop" else frozenset()
                cone[current] = frozenset([roots]) if roots else frozenset()
            elif current not in active:
                active.add(current)
                stack.extend(b for b in design.inputs(driver) if isinstance(b, int) and b not in cone
                             and b not in active)
                continue
            else:
                merged = set()
                for b in design.inputs(driver):
                    merged |= cone.get(b, frozenset())
                cone[current] = frozenset(merged)
            stack.pop()
        return cone[bit]

    def foreign_sources(name):
        """Source registers in the cone whose reset the destination does not share."""
        found = set()
        stack = list(design.data_bits(name))
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen or bit in design.port_of:
                continue
            seen.add(bit)
            driver = design.driver.get(bit)
            if driver is None:
                continue
            if driver in design.storage:
                if design.storage[driver][0] == "flop" and not domains[driver] <= home[name]:
                    found.add(driver)
            else:
                stack.extend(design.inputs(driver))
        return found

    def synchronizer_stage(name):
        """The first flop of a synchronizer, whose output reaches only the next flop of the same instance."""
        cell = design.cells[name]
        scope = cell["attributes"].get("scopename", "").replace(" ", ".")
        module = design.scope_module.get(scope, "").split("$")[0]
        if design.storage[name][0] != "flop" or module != config["synchronizer"]:
            return False
        readers = design.readers.get(cell["connections"]["Q"][0], [])
        if len(readers) != 1 or cell["connections"]["Q"][0] in design.port_of:
            return False
        reader, pin = readers[0]
        return (pin == "D" and reader in design.storage and reader != name
                and design.cells[reader]["attributes"].get("scopename") == cell["attributes"].get("scopename"))

    crossings = defaultdict(lambda: {"sources": set(), "from": set(), "into": set(), "safe": True, "places": set()})
    for name in design.storage:
        if all(roots <= home[name] for bit in design.data_bits(name) for roots in cone_resets(bit)):
            continue
        destination = design.register(name)
        entry = crossings[destination]
        for source in foreign_sources(name):
            entry["sources"].add(design.register(source))
            entry["from"] |= domains[source] - home[name]
        entry["into"] |= home[name]
        entry["safe"] &= synchronizer_stage(name)
        if design.source(name):
            entry["places"].add(design.source(name))

    listed = [(glob(item["to"]), [glob(p) for p in item["from"]], item) for item in config.get("crossing", [])]
    used = set()
    failed = 0
    through = 0
    waived = 0
    for destination in sorted(crossings):
        entry = crossings[destination]
        sources = ", ".join(sorted(entry["sources"]))
        places = "".join(f" ({place})" for place in sorted(entry["places"]))
        what = (f"{destination} ({'+'.join(sorted(entry['into']))} domain) takes {sources}, which "
                f"{' and '.join(sorted(entry['from']))} clears{places}")
        if entry["safe"]:
            through += 1
            print(f"synchronizer  {what}")
            continue
        match = next((index for index, (to, sources_from, _) in enumerate(listed) if to.match(destination)
                      and all(any(p.match(s) for p in sources_from) for s in entry["sources"])), None)
        if match is not None:
            used.add(match)
            waived += 1
            print(f"listed        {what}\n              {listed[match][2]['reason'].strip()}")
            continue
        failed += 1
        print(f"FAIL {what}")
    for index, (_, _, item) in enumerate(listed):
        if index not in used:
            failed += 1
            print(f"FAIL listed crossing into {item['to']} matches nothing")
    kept = sorted(set(kept_problems(design, domains, config)))
    for problem in kept:
        failed += 1
        print(f"FAIL {problem}")
    print(f"{len(config.get('kept', []))} kept registers checked, {len(kept)} failed")
    print(f"{len(crossings)} reset-domain crossings: {through} into synchronizers, {waived} listed, {failed} failed")
    print(f"{failed} failed" if failed else "reset crossings PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
