#!/usr/bin/env python3
"""Writes doc/schedule.rst from a finished build: each scheduled group's offset and the slack around it, the
SRAM read capture, insertion, skew and clock-pin slew of each clock, and the hold cells. Exits 1 on any missed
target and 2 on an input that is missing or can't be read."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

SETUP_SCENE = "ss"
HOLD_SCENE = "ff"
SLEW_SCENE = "tt"
CAPTURE_SCENES = ("ss", "ff")
INSERTION_NS = {"core_clk": 3.5, "adc_clk": 3.0, "sat_clk": 3.0}
SKEW_NS = {"core_clk": 0.6, "adc_clk": 0.5, "sat_clk": 0.5}
SCHEDULED_CLOCK = "core_clk"
CLOCK_PIN_SLEW_NS = 0.15
OFFSET_NS = 2.5
OFFSET_TOLERANCE_NS = 0.3
LATE_MARGIN_NS = 0.3
SRAM_GROUP = "sram_clk"
READ_CAPTURE_GROUPS = ("tbuf_rd", "ref_rd")
SRAM_READ_CLOCK_PIN = "u_macro/clk1"
HOLD_SHARE_PCT = 8.0
SHIFT_SCENE = "ss_shift"
SHIFT_CLOCK = "scan_clk"
SHIFT_SPREAD_NS = 1.2
EXTRACTION_RULES = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}


def fail(message):
    print(f"skew_schedule: {message}", file=sys.stderr)
    sys.exit(2)


def number(value, where):
    try:
        return float(value)
    except (TypeError, ValueError):
        fail(f"unreadable value {value!r} in {where}")


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    for row in rows:
        if None in row or None in row.values():
            fail(f"{path} has a row with the wrong number of fields: {row}")
    return rows


def read_settings(folder):
    """Planned offsets and the read-capture bounds, from the flow's own Tcl settings."""
    files = [folder / "cts.tcl", folder / "schedule.tcl"]
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")
    script = "".join(f"source {{{path}}}\n" for path in files) + (
        'foreach {group patterns planned} $skew_groups { puts "group\\t$group\\t$planned" }\n'
        'dict for {scene bound} $capture_after_sram_bound { puts "bound\\t$scene\\t$bound" }\n'
        'if {[info exists capture_after_sram_least]} {\n'
        '    dict for {scene least} $capture_after_sram_least { puts "least\\t$scene\\t$least" }\n'
        '}\n')
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the settings in {folder} do not read: {result.stderr.strip()}")
    planned = {}
    bounds = {}
    least = {}
    for line in result.stdout.splitlines():
        kind, name, value = line.split("\t")
        if kind == "least" and value == "none":
            least[name] = None
            continue
        {"group": planned, "bound": bounds, "least": least}[kind][name] = number(value, f"{folder} {name}")
    if not planned:
        fail(f"no skew_groups in {folder / 'cts.tcl'}")
    for scene in CAPTURE_SCENES:
        if scene not in bounds:
            fail(f"capture_after_sram_bound in {folder / 'schedule.tcl'} has no {scene} value")
        if scene not in least:
            fail(f"capture_after_sram_least in {folder / 'schedule.tcl'} has no {scene} value")
    return planned, bounds, least


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder of the flow (build/flow)")
    parser.add_argument("--settings", required=True, help="the flow's settings folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    final = build / "final"
    measured = build / "schedule"
    planned, bounds, least = read_settings(Path(args.settings))
    misses = []

    # every figure on its own corner's extraction
    extraction = {}
    for row in read_table(final / "parasitics.tsv"):
        extraction[row["corner"]] = row
    for corner, rules in EXTRACTION_RULES.items():
        if corner not in extraction:
            fail(f"no parasitics at {corner} in {final / 'parasitics.tsv'}")
        row = extraction[corner]
        if row["rules"] != rules or not row["rules_file"].endswith(f".{rules}.calibre"):
            fail(f"the parasitics at {corner} come from {row['rules_file']}, not the kit's {rules} rules")
        if not Path(row["spef"]).is_file():
            fail(f"the parasitics at {corner}, {row['spef']}, are missing")

    # clock sinks: the nominal arrival is midway between early and late
    arrivals = {}
    arrival_by_pin = {}
    slews = {}
    domain = {}
    shift = []
    for row in read_table(final / "clock_sinks.tsv"):
        where = f"clock_sinks.tsv {row['scene']} {row['pin']}"
        scene = row["scene"]
        if scene in (SETUP_SCENE, HOLD_SCENE):
            nominal = (number(row["early_ns"], where) + number(row["late_ns"], where)) / 2.0
            arrival_by_pin[(scene, row["pin"])] = nominal
            if scene == SETUP_SCENE:
                arrivals.setdefault(row["clock"], {}).setdefault(row["group"], []).append((nominal, row["pin"]))
                domain[row["pin"]] = row["clock"]
        elif scene == SLEW_SCENE:
            slews.setdefault(row["clock"], []).append((number(row["slew_ns"], where), row["pin"]))
        elif scene == SHIFT_SCENE and row["clock"] == SHIFT_CLOCK:
            shift.append(((number(row["early_ns"], where) + number(row["late_ns"], where)) / 2.0, row["pin"]))
    for clock in INSERTION_NS:
        if clock not in arrivals or "-" not in arrivals[clock]:
            fail(f"{clock} has no unscheduled sinks at {SETUP_SCENE} in clock_sinks.tsv")
        if clock not in slews:
            fail(f"{clock} has no sinks at {SLEW_SCENE} in clock_sinks.tsv")

    # clocks
    clock_rows = []
    base = {}
    for clock, groups in sorted(arrivals.items()):
        if clock not in INSERTION_NS:
            fail(f"no insertion or skew limit is known for {clock}")
        every = [time_pin for members in groups.values() for time_pin in members]
        free = [time for time, _ in groups["-"]]
        insertion, latest = max(every)
        skew = max(free) - min(free)
        slew, slowest = max(slews[clock])
        base[clock] = sum(free) / len(free)
        clock_rows.append([clock, str(len(every)), f"{insertion:.3f}", f"{skew:.3f}", f"{slew:.3f}"])
        if insertion > INSERTION_NS[clock]:
            misses.append(f"{clock} insertion {insertion:.3f} ns at ``{latest}``, over {INSERTION_NS[clock]} ns")
        if skew > SKEW_NS[clock]:
            misses.append(f"{clock} skew outside the groups {skew:.3f} ns, over {SKEW_NS[clock]} ns")
        if slew > CLOCK_PIN_SLEW_NS:
            misses.append(f"{clock} clock-pin slew {slew:.3f} ns at ``{slowest}``, over {CLOCK_PIN_SLEW_NS} ns")

    # groups
    slack = {row["group"]: row for row in read_table(final / "groups.tsv")}
    offsets = {row["group"]: row for row in read_table(measured / "offsets.tsv")}
    core_base = base[SCHEDULED_CLOCK]
    scheduled = arrivals[SCHEDULED_CLOCK]
    for group in sorted(set(slack) ^ set(planned)):
        misses.append(f"{group} is in {'the build' if group in slack else 'the settings'} only")
    group_rows = []
    achieved_by_group = {}
    for group, plan in planned.items():
        if group not in slack or group not in offsets:
            continue
        if group not in scheduled:
            fail(f"{group} has no {SCHEDULED_CLOCK} sinks in clock_sinks.tsv")
        where = f"groups.tsv {group}"
        built_plan = number(slack[group]["planned_ns"], where)
        setup_in, setup_out, hold_in, hold_out = (number(slack[group][key], where)
                                                  for key in ("setup_in_ns", "setup_out_ns", "hold_in_ns", "hold_out_ns"))
        where = f"offsets.tsv {group}"
        built = [number(offsets[group][key], where) for key in ("built_in_ns", "built_out_ns")]
        zero = [number(offsets[group][key], where) for key in ("zero_in_ns", "zero_out_ns")]
        bought = min(built) - min(zero)
        times = [time for time, _ in scheduled[group]]
        achieved = sum(times) / len(times) - core_base
        achieved_by_group[group] = achieved
        group_rows.append([group, slack[group]["registers"], f"{plan:.3f}", f"{achieved:.3f}", f"{achieved - plan:+.3f}",
                           f"{setup_in:.3f}", f"{setup_out:.3f}", f"{bought:+.3f}", f"{hold_in:.3f}", f"{hold_out:.3f}"])
        if abs(built_plan - plan) > 1e-6:
            misses.append(f"{group} was built with an offset of {built_plan} ns, the settings plan {plan} ns")
        if abs(plan) > OFFSET_NS:
            misses.append(f"{group} planned offset {plan} ns, over {OFFSET_NS} ns")
        if abs(achieved - plan) > OFFSET_TOLERANCE_NS:
            misses.append(f"{group} achieved {achieved:.3f} ns, {abs(achieved - plan):.3f} ns from its plan of {plan} ns")
        late_limit = INSERTION_NS[SCHEDULED_CLOCK] - core_base - LATE_MARGIN_NS
        if plan > 0 and plan > late_limit:
            misses.append(f"{group} late offset {plan} ns, over {late_limit:.3f} ns (insertion limit less base and margin)")
        capture_limit = min(bounds.values())
        if group in READ_CAPTURE_GROUPS and plan - planned.get(SRAM_GROUP, 0.0) > capture_limit:
            misses.append(f"{group} is planned {plan - planned.get(SRAM_GROUP, 0.0):.3f} ns after {SRAM_GROUP}, "
                          f"over the read-capture bound of {capture_limit} ns")
        if min(setup_in, setup_out) < 0:
            misses.append(f"{group} setup misses at {SETUP_SCENE} by {-min(setup_in, setup_out):.3f} ns")
        if min(hold_in, hold_out) < 0:
            misses.append(f"{group} hold misses at {HOLD_SCENE} by {-min(hold_in, hold_out):.3f} ns")

    # read capture: each rd_data_q register against the read clock of the SRAM beside it
    capture_rows = []
    for group in READ_CAPTURE_GROUPS:
        if group not in scheduled:
            fail(f"read-capture group {group} has no sinks in clock_sinks.tsv")
        row = [group]
        for scene in CAPTURE_SCENES:
            lags = []
            for _, pin in scheduled[group]:
                sram_pin = f"{pin.split('.', 1)[0]}.{SRAM_READ_CLOCK_PIN}"
                if (scene, pin) not in arrival_by_pin or (scene, sram_pin) not in arrival_by_pin:
                    fail(f"no {scene} arrival for {pin} or its SRAM clock {sram_pin}")
                lags.append((arrival_by_pin[(scene, pin)] - arrival_by_pin[(scene, sram_pin)], pin))
            earliest, latest = min(lags), max(lags)
            row += [f"{earliest[0]:+.3f}", f"{latest[0]:+.3f}",
                    "none" if least[scene] is None else f"{least[scene]:+.3f}", f"{bounds[scene]:+.3f}"]
            if latest[0] > bounds[scene]:
                misses.append(f"{group} captures {latest[0]:.3f} ns after its SRAM at {scene} (``{latest[1]}``), "
                              f"beyond the bound of {bounds[scene]} ns")
            if least[scene] is not None and earliest[0] < least[scene]:
                misses.append(f"{group} captures {earliest[0]:.3f} ns after its SRAM at {scene} (``{earliest[1]}``), "
                              f"before the read's least lateness of {least[scene]} ns")
        capture_rows.append(row)

    # shift mode: scan_clk through the clock muxes, by functional clock
    if not shift:
        fail(f"no {SHIFT_CLOCK} sinks at {SHIFT_SCENE} in clock_sinks.tsv")
    shift_mean = sum(time for time, _ in shift) / len(shift)
    by_domain = {}
    for time, pin in shift:
        by_domain.setdefault(domain.get(pin, "none"), []).append(time)
    shift_rows = [[clock, str(len(times)), f"{sum(times) / len(times):.3f}", f"{min(times):.3f}", f"{max(times):.3f}",
                   f"{sum(times) / len(times) - shift_mean:+.3f}"] for clock, times in sorted(by_domain.items())]
    if "none" in by_domain:
        misses.append(f"{SHIFT_CLOCK} reaches {len(by_domain['none'])} sinks with no functional clock at {SETUP_SCENE}")
    worst = max(shift, key=lambda item: abs(item[0] - shift_mean))
    if abs(worst[0] - shift_mean) > SHIFT_SPREAD_NS:
        misses.append(f"{SHIFT_CLOCK} reaches ``{worst[1]}`` {worst[0] - shift_mean:+.3f} ns from its mean, "
                      f"over {SHIFT_SPREAD_NS} ns")

    # hold cells of every stage that adds them
    lists_path = measured / "hold_lists.txt"
    if not lists_path.is_file():
        fail(f"{lists_path} is missing")
    lists = [Path(line) for line in lists_path.read_text().split()]
    stages = sorted({path.parent.name for path in lists})
    for required in ("cts", "route"):
        if required not in stages:
            fail(f"no hold cell list of the {required} stage in {build}")
    area = {}
    area_path = measured / "cell_area.txt"
    if not area_path.is_file():
        fail(f"{area_path} is missing")
    for line in area_path.read_text().splitlines():
        words = line.split()
        if line.startswith("#"):
            continue
        if len(words) != 2:
            fail(f"unreadable line in {area_path}: {line!r}")
        area[words[0]] = number(words[1], f"{area_path.name} {words[0]}")
    for key in ("cell_area_um2", "hold_area_um2", "hold_cells"):
        if key not in area:
            fail(f"{area_path} lacks {key}")
    if area["cell_area_um2"] <= 0:
        fail(f"{area_path} gives no standard-cell area")
    share = 100.0 * area["hold_area_um2"] / area["cell_area_um2"]
    if share >= HOLD_SHARE_PCT:
        misses.append(f"hold cells take {share:.2f}% of the standard-cell area, {HOLD_SHARE_PCT}% or more")

    # the document
    unscheduled = len(scheduled["-"])
    verdict = "meets every target" if not misses else f"misses {len(misses)} target{'s' if len(misses) > 1 else ''}"
    doc = [f".. generated by scripts/skew_schedule.py (make schedule) from run {args.run}, commit {args.commit}; "
           "do not edit", "", "Skew schedule", "=============", "",
           f"The clock tree of run {args.run} {verdict}. Offsets are measured at {SETUP_SCENE} against the mean "
           f"arrival of the {unscheduled} unscheduled {SCHEDULED_CLOCK} registers, {core_base:.3f} ns, and every "
           "arrival is taken midway between its early and late value. Every figure at a corner is timed on that "
           "corner's own extraction of the routed layout, with the kit's maximum rules at ss, nominal rules at tt "
           "and minimum rules at ff.", "",
           "Scheduled groups", "----------------", "",
           f"A group must stay within {OFFSET_NS} ns of the base and within {OFFSET_TOLERANCE_NS} ns of its plan. "
           f"Setup slack is at {SETUP_SCENE} and hold slack at {HOLD_SCENE}, into the group's registers and out of "
           "them. The bought slack is the worst setup slack in or out as built, less the same with the group moved "
           "to the base. It is measured on the routed layout by holding the group's clock pins at their own arrivals "
           "as ideal latencies, then shifting them by the achieved offset.", ""]
    doc += table(["Group", "Registers", "Planned (ns)", "Achieved (ns)", "From plan (ns)", "Setup in (ns)",
                  "Setup out (ns)", "Bought (ns)", "Hold in (ns)", "Hold out (ns)"], group_rows)
    doc += ["SRAM read capture", "-----------------", "",
            "Each ``rd_data_q`` register takes dout1 of the SRAM beside it at the rising edge after the read. The "
            "table gives the earliest and the latest register's clock arrival less the arrival at that SRAM's clk1, "
            "against two bounds in the flow settings: the least lateness that the read needs "
            "(``capture_after_sram_least``; none where the read ends within the low phase) and the most that "
            "dout1's earliest change allows (``capture_after_sram_bound``).", ""]
    headers = ["Group"]
    for scene in CAPTURE_SCENES:
        headers += [f"{scene} earliest (ns)", f"{scene} latest (ns)", f"{scene} at least (ns)", f"{scene} at most (ns)"]
    doc += table(headers, capture_rows)
    doc += ["Clocks", "------", "",
            f"Insertion is the latest sink at {SETUP_SCENE}, at most {INSERTION_NS['core_clk']} ns for core_clk and "
            f"{INSERTION_NS['adc_clk']} ns for adc_clk and sat_clk. Skew counts the unscheduled sinks only, at most "
            f"{SKEW_NS['core_clk']} ns for core_clk and {SKEW_NS['adc_clk']} ns for the others. The clock-pin slew "
            f"is the worst at {SLEW_SCENE}, at most {CLOCK_PIN_SLEW_NS} ns.", ""]
    doc += table(["Clock", "Sinks", "Insertion (ns)", "Skew (ns)", "Clock-pin slew (ns)"], clock_rows)
    doc += ["Shift mode", "----------", "",
            f"In the shift mode {SHIFT_CLOCK} reaches every tree through its clock mux. Each sink must arrive within "
            f"{SHIFT_SPREAD_NS} ns of the mean of all of them ({shift_mean:.3f} ns at {SHIFT_SCENE}).", ""]
    doc += table(["Clock", "Sinks", "Mean (ns)", "Earliest (ns)", "Latest (ns)", "From mean (ns)"], shift_rows)
    doc += ["Hold cells", "----------", "",
            f"Hold repair at {HOLD_SCENE} added {area['hold_cells']:.0f} cells that remain in the final layout, "
            f"{area['hold_area_um2']:.1f} um2 of {area['cell_area_um2']:.1f} um2 of standard cells ({share:.2f}%), "
            f"against a limit below {HOLD_SHARE_PCT:g}%. The count takes the lists of the "
            + (" and ".join(stages) if len(stages) < 3 else ", ".join(stages[:-1]) + f" and {stages[-1]}")
            + " stages.", ""]
    doc += ["Misses", "------", ""]
    doc += [f"- {miss}" for miss in misses] if misses else ["None."]
    text = "\n".join(doc) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
