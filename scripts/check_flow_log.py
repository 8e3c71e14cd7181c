#!/usr/bin/env python3
"""Fails the placed flow on constraint gaps, constraints that match nothing, illegal macros and floating supplies."""

import argparse
import re
import sys
from pathlib import Path

# messages of the timer and the database that mean a constraint named an object that is not there
UNMATCHED = re.compile(r"(STA-\d+\].*\b(?:not found|does nothing)|matches nothing|no objects? (?:matched|found)|SDC-002)", re.I)
IR_DROP_PCT = 3.0
PLACEMENT_FAULT = re.compile(r"\[(?:ERROR|WARNING) DPL-\d+\].*(?:overlap|not placed|not legal|outside|violat)", re.I)
ERROR = re.compile(r"^\s*\[ERROR [A-Z]+-\d+\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the place stage's folder")
    parser.add_argument("--macros", type=int, default=8)
    args = parser.parse_args()
    folder = Path(args.folder)
    faults = []

    needed = {name: folder / name for name in ("place.log", "check_setup.rpt", "flow_checks.rpt", "timing_summary.rpt")}
    for name, path in needed.items():
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"check_flow_log: {path} is missing or empty")
    log = needed["place.log"].read_text(errors="replace")
    setup = needed["check_setup.rpt"].read_text(errors="replace")
    checks = needed["flow_checks.rpt"].read_text(errors="replace")

    # an error that the run carried on past, for example one caught in a script
    for line in log.splitlines():
        if ERROR.match(line) and not UNMATCHED.search(line) and not PLACEMENT_FAULT.search(line):
            faults.append(f"error in the log: {line.strip()}")

    # constraints
    for line in log.splitlines():
        if UNMATCHED.search(line):
            faults.append(f"constraint matches nothing: {line.strip()}")
    for match in re.finditer(r"There (?:is|are) (\d+) (unconstrained endpoints?|register/latch pins? with no clock[^.]*)", setup):
        if int(match.group(1)) > 0:
            faults.append(f"{match.group(1)} {match.group(2)}")

    # placement and macros
    for line in log.splitlines():
        if PLACEMENT_FAULT.search(line):
            faults.append(f"placement: {line.strip()}")
    values = {}
    for line in checks.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("unconnected_supply_pins", "unplaced_instances", "fixed_macros"):
            values[words[0]] = int(words[1])
        elif words and words[0] == "power_grid" and "ok" not in words[2:3]:
            faults.append(f"supply grid: {line.strip()}")
        elif words and words[0] == "unconnected_supply":
            faults.append(f"unconnected supply pin {words[1]}")
    for key in ("unconnected_supply_pins", "unplaced_instances", "fixed_macros"):
        if key not in values:
            sys.exit(f"check_flow_log: {key} is missing from flow_checks.rpt")
    if values["unconnected_supply_pins"]:
        faults.append(f"{values['unconnected_supply_pins']} supply pins are unconnected")
    if values["unplaced_instances"]:
        faults.append(f"{values['unplaced_instances']} instances are not placed")
    if values["fixed_macros"] != args.macros:
        faults.append(f"{values['fixed_macros']} macros are placed and fixed, {args.macros} planned")
    if len(re.findall(r"PSM-0040\] All shapes on net \w+ are connected", log)) < 2:
        faults.append("the supply grid check did not report both nets connected")

    # static drop estimate
    drops = [float(value) for value in re.findall(r"^Percentage drop\s*:\s*([\d.eE+-]+)\s*%", log, re.M)]
    if len(drops) != 2:
        faults.append(f"the drop estimate reported {len(drops)} nets, 2 expected")
    for drop in drops:
        if drop > IR_DROP_PCT:
            faults.append(f"static drop {drop:.2f}% is over {IR_DROP_PCT}%")
    print(f"static drop estimate: {', '.join(f'{drop:.2f}%' for drop in drops)}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"flow checks: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
