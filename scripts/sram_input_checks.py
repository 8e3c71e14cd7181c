#!/usr/bin/env python3
"""The flow's SRAM view of a corner: the derated view, with the setup and hold checks of every input raised to
the measured view's wherever those are stricter.  Sign-off reads the derated view alone, so the flow repairs
the paths into the macros against the stricter of the two."""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
CHECKS = ("setup_rising", "hold_rising")
TEMPLATE = "MEASURED_CONSTRAINT"


def fail(message):
    sys.exit(f"sram_input_checks: {message}")


def groups(text, begin=0, end=None, parents=()):
    """(kind, name, parents, start, body start, close) of every group, depth first."""
    end = len(text) if end is None else end
    position = begin
    while True:
        match = GROUP.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                fail(f"unbalanced braces after {match.group(0)!r}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        kind, name = match.group(1), match.group(2).strip()
        yield kind, name, parents, match.start(), match.end(), index - 1
        yield from groups(text, match.end(), index - 1, parents + ((kind, name),))
        position = index


def attribute(body, name):
    match = re.search(rf'\b{name}\s*:\s*"?([\w\[\]]+)"?\s*;', body)
    return match.group(1) if match else None


def tables(body):
    found = {}
    for kind in ("rise_constraint", "fall_constraint"):
        match = re.search(rf'{kind}\s*\(\s*\w+\s*\)\s*\{{\s*values\s*\((.*?)\)\s*;\s*\}}', body, re.S)
        if not match:
            fail(f"a check has no {kind} table")
        found[kind] = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]
    return found


def checks(text):
    """{(pin, related pin, check): (tables, start, close)} of every input check at the top level of a timing group."""
    found = {}
    for kind, name, parents, start, body, close in groups(text):
        if kind != "timing":
            continue
        content = text[body:close]
        check = attribute(content, "timing_type")
        if check not in CHECKS:
            continue
        pins = [parent_name for parent_kind, parent_name in parents if parent_kind in ("pin", "bus")]
        if not pins:
            fail(f"a {check} check lies outside any pin")
        key = (pins[0], attribute(content, "related_pin"), check)
        if key in found:
            fail(f"two {check} checks on {pins[0]}")
        found[key] = (tables(content), start, close)
    return found


def template_indices(text):
    for kind, name, parents, start, body, close in groups(text):
        if kind == "lu_table_template" and name == "CONSTRAINT_TABLE":
            indices = re.findall(r'(index_[12])\s*\(\s*"([^"]*)"\s*\)', text[body:close])
            if len(indices) == 2:
                return dict(indices)
    fail("the measured view has no CONSTRAINT_TABLE template with two indices")


def merged_group(derated, measured, check, related):
    lines = [f'timing() {{', f'            related_pin : "{related}";', f'            timing_type : {check};']
    for kind in ("rise_constraint", "fall_constraint"):
        values = {value for row in derated[kind] for value in row}
        if len(values) != 1:
            fail(f"the derated {kind} of a {check} check is not one value, so it cannot be raised point by point")
        floor = values.pop()
        rows = [", ".join(f"{max(value, floor):.4f}" for value in row) for row in measured[kind]]
        lines.append(f'            {kind}({TEMPLATE}) {{')
        lines.append('                values(' + ", \\\n                       ".join(f'"{row}"' for row in rows) + ');')
        lines.append('            }')
    lines.append('        }')
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--derated", required=True)
    parser.add_argument("--measured", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    for path in (args.derated, args.measured):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    derated_text = Path(args.derated).read_text()
    measured_text = Path(args.measured).read_text()
    derated = checks(derated_text)
    measured = checks(measured_text)
    if not derated:
        fail(f"no input checks found in {args.derated}")
    if set(derated) != set(measured):
        fail(f"the views check different inputs: {sorted(set(derated) ^ set(measured))}")

    # replace from the end, so that earlier offsets stay valid
    text = derated_text
    raised = 0
    for key in sorted(derated, key=lambda key: derated[key][1], reverse=True):
        pin, related, check = key
        derated_tables, start, close = derated[key]
        measured_tables = measured[key][0]
        text = text[:start] + merged_group(derated_tables, measured_tables, check, related) + text[close + 1:]
        floor = derated_tables["rise_constraint"][0][0], derated_tables["fall_constraint"][0][0]
        worst = max(max(row) for row in measured_tables["rise_constraint"]), max(max(row) for row in measured_tables["fall_constraint"])
        raised += worst[0] > floor[0] or worst[1] > floor[1]

    indices = template_indices(measured_text)
    template = (f"    lu_table_template({TEMPLATE}) {{\n        variable_1 : related_pin_transition;\n"
                f"        variable_2 : constrained_pin_transition;\n"
                f'        index_1("{indices["index_1"]}");\n        index_2("{indices["index_2"]}");\n    }}\n\n')
    anchor = re.search(r'^\s*lu_table_template\s*\(', text, re.M)
    if not anchor:
        fail(f"no table template in {args.derated}")
    text = text[:anchor.start()] + "\n" + template + text[anchor.start():].lstrip("\n")
    header = (f"/* generated by scripts/sram_input_checks.py from {Path(args.derated).name} and the measured view: "
              f"input setup and hold raised to the measured checks where stricter */\n")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(header + text)
    print(f"{args.output}: {len(derated)} input checks, {raised} raised by the measured view")


if __name__ == "__main__":
    main()
