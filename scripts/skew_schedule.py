#!/usr/bin/env python3
"""Skew schedule of a finished stage: insertion, skew and clock-pin slew by clock, each scheduled group's planned
and achieved offset with the slack around it, and the share of hold cells. Exits 1 on any miss."""

import argparse
import csv
import sys
from pathlib import Path

SETUP_SCENE = "ss"
SLEW_SCENE = "tt"
INSERTION_NS = {"core_clk": 3.5, "adc_clk": 3.0, "sat_clk": 3.0}
SKEW_NS = {"core_clk": 0.6, "adc_clk": 0.5, "sat_clk": 0.5}
SCHEDULED_CLOCK = "core_clk"
CLOCK_PIN_SLEW_NS = 0.15
OFFSET_NS = 2.5
OFFSET_TOLERANCE_NS = 0.3
LATE_MARGIN_NS = 0.3
READ_CAPTURE_GROUPS = ("tbuf_rd", "ref_rd")
SRAM_GROUP = "sram_clk"
HOLD_SHARE_PCT = 8.0
SHIFT_SCENE = "ss_shift"
SHIFT_CLOCK = "scan_clk"
SHIFT_SPREAD_NS = 1.2


def read_table(path):
    if not path.is_file():
        sys.exit(f"skew_schedule: {path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        sys.exit(f"skew_schedule: {path} has no rows")
    return rows


def number(value, where):
    try:
        return float(value)
    except (TypeError, ValueError):
        sys.exit(f"skew_schedule: unreadable value {value!r} in {where}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="folder of a stage after the clock tree (cts or final)")
    parser.add_argument("--placed", help="groups_placed.tsv of the clock-tree stage; default beside the stage")
    args = parser.parse_args()
    stage = Path(args.stage)
    placed_path = Path(args.placed) if args.placed else stage.parent / "cts" / "groups_placed.tsv"
    misses = []

    # sinks: nominal arrival is midway between the early and late arrival
    sinks = read_table(stage / "clock_sinks.tsv")
    arrivals = {}
    slews = {}
    domain = {}
    shift = []
    for row in sinks:
        where = f"clock_sinks.tsv {row['pin']}"
        if row["scene"] == SETUP_SCENE:
            nominal = (number(row["early_ns"], where) + number(row["late_ns"], where)) / 2.0
            arrivals.setdefault(row["clock"], {}).setdefault(row["group"], []).append((nominal, row["pin"]))
            domain[row["pin"]] = row["clock"]
        elif row["scene"] == SLEW_SCENE:
            slews.setdefault(row["clock"], []).append((number(row["slew_ns"], where), row["pin"]))
        elif row["scene"] == SHIFT_SCENE and row["clock"] == SHIFT_CLOCK:
            shift.append(((number(row["early_ns"], where) + number(row["late_ns"], where)) / 2.0, row["pin"]))
    for clock in INSERTION_NS:
        if clock not in arrivals or "-" not in arrivals[clock]:
            misses.append(f"{clock}: no sinks at {SETUP_SCENE}")
        if clock not in slews:
            misses.append(f"{clock}: no sinks at {SLEW_SCENE}")
    if misses:
        print("\n".join(misses))
        sys.exit(1)

    print("Clocks")
    print("------\n")
    print(f"{'clock':<10} {'sinks':>6} {'insertion_ns':>12} {'limit':>6} {'skew_ns':>8} {'limit':>6} {'slew_tt_ns':>10} {'limit':>6}")
    base = {}
    for clock, groups in sorted(arrivals.items()):
        every = [time for members in groups.values() for time, _ in members]
        free = [time for time, _ in groups["-"]]
        insertion = max(every)
        skew = max(free) - min(free)
        slew = max(slews[clock])[0]
        base[clock] = sum(free) / len(free)
        print(f"{clock:<10} {len(every):>6} {insertion:>12.3f} {INSERTION_NS.get(clock, 0):>6.2f} {skew:>8.3f} "
              f"{SKEW_NS.get(clock, 0):>6.2f} {slew:>10.3f} {CLOCK_PIN_SLEW_NS:>6.2f}")
        if clock not in INSERTION_NS:
            misses.append(f"{clock}: no insertion or skew limit is known for this clock")
            continue
        if insertion > INSERTION_NS[clock]:
            latest = max(time_pin for members in groups.values() for time_pin in members)
            misses.append(f"{clock}: insertion {insertion:.3f} ns over {INSERTION_NS[clock]} ns at {latest[1]}")
        if skew > SKEW_NS[clock]:
            misses.append(f"{clock}: skew outside the groups {skew:.3f} ns over {SKEW_NS[clock]} ns")
        if slew > CLOCK_PIN_SLEW_NS:
            misses.append(f"{clock}: clock-pin slew {slew:.3f} ns at {SLEW_SCENE} over {CLOCK_PIN_SLEW_NS} ns at {max(slews[clock])[1]}")

    # shift mode: scan_clk through the three clock muxes, by functional clock
    print(f"\nShift mode ({SHIFT_CLOCK} at {SHIFT_SCENE}, against the mean of all its sinks)")
    print("------\n")
    if not shift:
        misses.append(f"{SHIFT_CLOCK}: no sinks at {SHIFT_SCENE}")
    else:
        shift_mean = sum(time for time, _ in shift) / len(shift)
        by_domain = {}
        for time, pin in shift:
            by_domain.setdefault(domain.get(pin, "?"), []).append(time)
        print(f"{'clock':<10} {'sinks':>6} {'mean_ns':>8} {'early_ns':>9} {'late_ns':>8} {'offset_ns':>9}")
        for clock, times in sorted(by_domain.items()):
            print(f"{clock:<10} {len(times):>6} {sum(times) / len(times):>8.3f} {min(times):>9.3f} {max(times):>8.3f} "
                  f"{sum(times) / len(times) - shift_mean:>9.3f}")
        if "?" in by_domain:
            misses.append(f"{SHIFT_CLOCK}: {len(by_domain['?'])} sinks with no functional clock at {SETUP_SCENE}")
        worst = max(shift, key=lambda item: abs(item[0] - shift_mean))
        if abs(worst[0] - shift_mean) > SHIFT_SPREAD_NS:
            misses.append(f"{SHIFT_CLOCK}: {worst[1]} arrives {worst[0] - shift_mean:.3f} ns from the mean, "
                          f"over {SHIFT_SPREAD_NS} ns")

    # groups against the mean of the unscheduled registers
    groups = read_table(stage / "groups.tsv")
    placed = {row["group"]: row for row in read_table(placed_path)}
    planned = {row["group"]: number(row["planned_ns"], f"groups.tsv {row['group']}") for row in groups}
    scheduled = arrivals[SCHEDULED_CLOCK]
    core_base = base[SCHEDULED_CLOCK]
    print(f"\nGroups (offsets against the mean unscheduled {SCHEDULED_CLOCK} insertion of {core_base:.3f} ns at {SETUP_SCENE})")
    print("------\n")
    print(f"{'group':<12} {'regs':>5} {'planned':>8} {'achieved':>9} {'insertion':>9} "
          f"{'setup_in':>9} {'setup_out':>9} {'placed_in':>9} {'placed_out':>10} {'hold_in_ff':>10} {'hold_out_ff':>11}")
    achieved_by_group = {}
    for row in groups:
        group = row["group"]
        where = f"groups.tsv {group}"
        slacks = [number(row[key], where) for key in ("setup_in_ns", "setup_out_ns", "hold_in_ns", "hold_out_ns")]
        if group not in placed:
            misses.append(f"{group}: not in the placed group timing {placed_path}")
            continue
        placed_in = number(placed[group]["setup_in_ns"], f"{placed_path.name} {group}")
        placed_out = number(placed[group]["setup_out_ns"], f"{placed_path.name} {group}")
        if group not in scheduled:
            misses.append(f"{group}: no clock sinks of {SCHEDULED_CLOCK}")
            continue
        times = [time for time, _ in scheduled[group]]
        achieved = sum(times) / len(times) - core_base
        achieved_by_group[group] = achieved
        plan = planned[group]
        print(f"{group:<12} {row['registers']:>5} {plan:>8.3f} {achieved:>9.3f} {max(times):>9.3f} "
              f"{slacks[0]:>9.3f} {slacks[1]:>9.3f} {placed_in:>9.3f} {placed_out:>10.3f} {slacks[2]:>10.3f} {slacks[3]:>11.3f}")
        if abs(plan) > OFFSET_NS:
            misses.append(f"{group}: planned offset {plan} ns over {OFFSET_NS} ns")
        if abs(achieved - plan) > OFFSET_TOLERANCE_NS:
            misses.append(f"{group}: achieved {achieved:.3f} ns, {abs(achieved - plan):.3f} ns from the plan of {plan} ns")
        late_limit = INSERTION_NS[SCHEDULED_CLOCK] - core_base - LATE_MARGIN_NS
        if plan > 0 and plan > late_limit:
            misses.append(f"{group}: late offset {plan} ns over {late_limit:.3f} ns (insertion limit less base and margin)")
        if group in READ_CAPTURE_GROUPS and SRAM_GROUP in planned and plan > planned[SRAM_GROUP]:
            misses.append(f"{group}: planned later than {SRAM_GROUP}")
        if min(slacks[:2]) < 0:
            misses.append(f"{group}: setup misses at {SETUP_SCENE} by {min(slacks[:2]):.3f} ns")
    # the SRAM's read data has no known hold time after the next rising edge, so no capture group may be
    # clocked later than the SRAMs, as built as well as planned
    if SRAM_GROUP in achieved_by_group:
        for group in READ_CAPTURE_GROUPS:
            if group in achieved_by_group and achieved_by_group[group] > achieved_by_group[SRAM_GROUP]:
                lag = achieved_by_group[group] - achieved_by_group[SRAM_GROUP]
                misses.append(f"{group}: clocked {lag:.3f} ns after {SRAM_GROUP} as built")
    for group in planned:
        if group in READ_CAPTURE_GROUPS:
            break
    else:
        misses.append("no read-capture group in groups.tsv")

    # hold cells
    area = {}
    area_path = stage / "cell_area.txt"
    if not area_path.is_file():
        sys.exit(f"skew_schedule: {area_path} is missing")
    for line in area_path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and not line.startswith("#"):
            area[words[0]] = number(words[1], f"cell_area.txt {words[0]}")
    if "cell_area_um2" not in area or "hold_area_um2" not in area or area["cell_area_um2"] <= 0:
        sys.exit(f"skew_schedule: {area_path} lacks the cell or hold area")
    share = 100.0 * area["hold_area_um2"] / area["cell_area_um2"]
    print(f"\nHold cells: {area.get('hold_cells', 0):.0f} cells, {area['hold_area_um2']:.1f} um2 of "
          f"{area['cell_area_um2']:.1f} um2 standard-cell area, {share:.2f}% (limit {HOLD_SHARE_PCT}%)")
    if share >= HOLD_SHARE_PCT:
        misses.append(f"hold cells take {share:.2f}% of the standard-cell area")

    print()
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{'FAIL' if misses else 'PASS'}: {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
