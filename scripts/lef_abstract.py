#!/usr/bin/env python3
"""Finishes the block's LEF abstract: power pins on the supply straps, obstructions on the signal layers with
room left at each pin, and a check that every pin lies on the die edge on a layer that runs across that edge."""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_NETS = ("VPWR", "VGND")
SUPPLY_LAYERS = ("met4", "met5")
OBSTRUCTION_LAYERS = ("met1", "met2", "met3", "met4")


def fail(message):
    sys.exit(f"lef_abstract: {message}")


def number(text):
    value = f"{float(text):.3f}".rstrip("0").rstrip(".")
    return "0" if value == "-0" else value


def technology(path):
    """Direction and least spacing of each routing layer."""
    layers = {}
    name = None
    body = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2 and name is None:
            name, body = words[1], []
        elif name and words == ["END", name]:
            text = " ".join(body)
            direction = re.search(r"\bDIRECTION (\w+)", text)
            spacing = re.search(r"\bSPACING ([\d.]+)", text) or re.search(r"\bSPACINGTABLE\b.*?\bWIDTH 0(?:\.0*)? ([\d.]+)", text)
            if direction and spacing:
                layers[name] = (direction.group(1), float(spacing.group(1)))
            name = None
        elif name:
            body.append(line)
    for layer in OBSTRUCTION_LAYERS:
        if layer not in layers:
            fail(f"no direction or spacing for {layer} in {path}")
    return layers


def subtract(width, height, holes):
    """The die less the holes, as rectangles: slabs between the holes' x edges, merged where they match."""
    edges = sorted({0.0, width} | {x for hole in holes for x in (hole[0], hole[2])})
    rectangles = []
    open_rects = {}
    for left, right in zip(edges, edges[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        free = []
        bottom = 0.0
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        still_open = {}
        for span in free:
            start = open_rects.pop(span, left)
            still_open[span] = start
        for span, start in open_rects.items():
            rectangles.append((start, span[0], left, span[1]))
        open_rects = still_open
    for span, start in open_rects.items():
        rectangles.append((start, span[0], width, span[1]))
    return sorted(rectangles, key=lambda rect: (rect[0], rect[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as the writer left it")
    parser.add_argument("--supply", required=True, help="supply strap shapes: net layer x0 y0 x1 y1, in microns")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--header", required=True, help="first comment line of the result")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layers = technology(args.tech_lef)

    lines = Path(args.lef).read_text().splitlines()
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    size = next((re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+) ;", line) for line in lines if " SIZE " in f" {line}"), None)
    if not size:
        fail(f"no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    # pins as written, and the rest of the macro without its obstructions
    pins = {}
    head = []
    body = []
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = {"lines": [line], "shapes": []}
            continue
        if pin:
            pins[pin]["lines"].append(line)
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins[pin]["shapes"].append((layer, *map(float, words[1:5])))
            elif words == ["END", pin]:
                pin = None
            continue
        if words == ["OBS"]:
            in_obstruction = True
            continue
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            continue
        (body if pins else head).append(line)
    for net in SUPPLY_NETS:
        if net not in pins:
            fail(f"no {net} pin in {args.lef}")

    # signal pins: on an edge, on a layer that runs across it
    problems = []
    holes = {layer: [] for layer in OBSTRUCTION_LAYERS}
    for name, found in pins.items():
        if name in SUPPLY_NETS:
            continue
        if not found["shapes"]:
            problems.append(f"{name} has no shape")
        for layer, x0, y0, x1, y1 in found["shapes"]:
            if layer not in OBSTRUCTION_LAYERS:
                problems.append(f"{name} is on {layer}, outside the signal layers")
                continue
            across = "VERTICAL" if y0 <= 0 or y1 >= height else "HORIZONTAL" if x0 <= 0 or x1 >= width else None
            if across is None:
                problems.append(f"{name} on {layer} at ({x0}, {y0}) does not reach the die edge")
            elif layers[layer][0] != across:
                problems.append(f"{name} on {layer} runs {layers[layer][0].lower()} along its edge")
            space = layers[layer][1]
            holes[layer].append((max(x0 - space, 0.0), max(y0 - space, 0.0), min(x1 + space, width), min(y1 + space, height)))

    # supply pins: the whole straps on met4 and met5
    straps = {net: {layer: [] for layer in SUPPLY_LAYERS} for net in SUPPLY_NETS}
    for number_of_line, line in enumerate(Path(args.supply).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 6 or words[0] not in SUPPLY_NETS or words[1] not in SUPPLY_LAYERS:
            fail(f"unreadable line {number_of_line} of {args.supply}: {line!r}")
        straps[words[0]][words[1]].append(tuple(map(float, words[2:])))
    for net in SUPPLY_NETS:
        for layer in SUPPLY_LAYERS:
            if not straps[net][layer]:
                problems.append(f"{net} has no strap on {layer}")
    holes["met4"] += [strap for net in SUPPLY_NETS for strap in straps[net]["met4"]]
    if problems:
        fail("\n".join(problems))

    out = [f"# {args.header}"] + head
    for name, found in pins.items():
        if name not in SUPPLY_NETS:
            out += found["lines"]
            continue
        use = "POWER" if name == "VPWR" else "GROUND"
        out += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in SUPPLY_LAYERS:
            out.append(f"      LAYER {layer} ;")
            out += [f"        RECT {' '.join(number(value) for value in rect)} ;" for rect in sorted(straps[name][layer])]
        out += ["    END", f"  END {name}"]
    out.append("  OBS")
    for layer in OBSTRUCTION_LAYERS:
        out.append(f"    LAYER {layer} ;")
        out += [f"      RECT {' '.join(number(value) for value in rect)} ;" for rect in subtract(width, height, holes[layer])]
    out.append("  END")
    out += body
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"lef_abstract: {len(pins) - len(SUPPLY_NETS)} signal pins on the edges, "
          + ", ".join(f"{net} {len(straps[net]['met4'])} met4 and {len(straps[net]['met5'])} met5 straps" for net in SUPPLY_NETS)
          + ", obstructions on " + " ".join(OBSTRUCTION_LAYERS))


if __name__ == "__main__":
    main()
