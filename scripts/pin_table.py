#!/usr/bin/env python3
"""Pin table of the top from its routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

SUPPLIES = ("VDD", "VDD_SW", "VSS")
EDGES = ("west", "east", "north", "south")
EDGE_SIDES = {"west": "from the south-west corner upwards", "east": "from the south-east corner upwards",
              "north": "from the north-west corner eastwards", "south": "from the south-west corner eastwards"}


class DefError(Exception):
    pass


def read_pins(path):
    units = None
    die = None
    declared = None
    pins = {}
    name = None
    shapes = []
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if declared is None:
                match = re.match(r"PINS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s+- (\S+) \+ NET \S+(.*)", line)
            if match:
                name = match.group(1)
                direction = re.search(r"DIRECTION (\w+)", match.group(2))
                pins[name] = {"direction": direction.group(1) if direction else None, "shapes": []}
                shapes = []
                continue
            match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                shapes.append((match.group(1), [int(value) for value in match.groups()[1:]]))
                continue
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                if name is None or not shapes:
                    raise DefError(f"location without a pin shape: {line.strip()}")
                if match.group(3) != "N":
                    raise DefError(f"pin {name} has orientation {match.group(3)}, which this script does not turn")
                x, y = int(match.group(1)), int(match.group(2))
                for layer, (x0, y0, x1, y1) in shapes:
                    pins[name]["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
                shapes = []
    if units is None or die is None or declared is None:
        raise DefError(f"{path}: no units, die area or PINS section")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and {len(pins)} were read")
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise DefError(f"{path}: pin {name} has no placed shape")
    return units, die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = []
    if x0 <= die[0]:
        edges.append("west")
    if x1 >= die[2]:
        edges.append("east")
    if y1 >= die[3]:
        edges.append("north")
    if y0 <= die[1]:
        edges.append("south")
    if len(edges) != 1:
        raise DefError(f"shape {shape} touches {len(edges)} die edges")
    return edges[0]


def along(shape, edge):
    _, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def microns(value, units):
    return f"{value / units:.3f}"


def signal_groups(pins, die):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if len(pin["shapes"]) != 1:
            raise DefError(f"signal pin {name} has {len(pin['shapes'])} shapes")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        groups[base].append({"bit": bit, "layer": shape[0], "edge": edge, "at": along(shape, edge),
                             "direction": pin["direction"]})
    return groups


def bit_order(members):
    bits = [member["bit"] for member in sorted(members, key=lambda member: member["at"])]
    if bits == sorted(bits):
        return "ascending"
    if bits == sorted(bits, reverse=True):
        return "descending"
    return "placer's order"


def signal_rows(groups, units):
    rows = defaultdict(list)
    for base, members in groups.items():
        edges = {member["edge"] for member in members}
        directions = {member["direction"] for member in members}
        if len(edges) != 1 or len(directions) != 1:
            raise DefError(f"port {base} lies on edges {sorted(edges)} with directions {sorted(directions)}")
        edge = edges.pop()
        positions = sorted(member["at"] for member in members)
        layers = sorted({member["layer"] for member in members})
        counts = ", ".join(f"{layer} ({sum(member['layer'] == layer for member in members)})" for layer in layers)
        pitches = []
        for layer in layers:
            on_layer = sorted(member["at"] for member in members if member["layer"] == layer)
            gaps = [after - before for before, after in zip(on_layer, on_layer[1:])]
            if gaps:
                pitches.append(f"{microns(min(gaps), units)} ({layer})" if len(layers) > 1 else microns(min(gaps), units))
        width = len(members)
        if width == 1:
            span = microns(positions[0], units)
            counts = layers[0]
        else:
            span = f"{microns(positions[0], units)} to {microns(positions[-1], units)}"
        rows[edge].append({
            "start": positions[0],
            "cells": [f"``{base}``", str(width), {"INPUT": "in", "OUTPUT": "out"}[directions.pop()], counts, span,
                      ", ".join(pitches) or "", bit_order(members) if width > 1 else ""],
        })
    return rows


def supply_rows(pins, die, units):
    rows = []
    for name in SUPPLIES:
        if name not in pins:
            raise DefError(f"no supply pin {name}")
        per_layer = defaultdict(lambda: defaultdict(int))
        for shape in pins[name]["shapes"]:
            per_layer[shape[0]][edge_of(shape, die)] += 1
        for layer in sorted(per_layer, key=lambda text: int(text[1:])):
            edges = per_layer[layer]
            rows.append([name, layer, ", ".join(f"{edge} ({edges[edge]})" for edge in EDGES if edge in edges)])
    return rows


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    try:
        units, die, pins = read_pins(arguments.def_file)
        rows = signal_rows(signal_groups(pins, die), units)
        supplies = supply_rows(pins, die, units)
    except (DefError, OSError) as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        return 1

    width = microns(die[2] - die[0], units)
    height = microns(die[3] - die[1], units)
    signals = sum(len(pin["shapes"]) for name, pin in pins.items() if name not in SUPPLIES)
    lines = [
        f".. Generated by scripts/pin_table.py (make pin-table) from {arguments.def_file}. Do not edit.",
        "",
        f"The die is {width} um wide and {height} um tall, with {signals} signal pins. Positions are the",
        "centres of the pin shapes in um, measured along the edge, and the pitch is the",
        "smallest distance between two pins of the port on one layer. An ascending bit order puts bit 0",
        "nearest the start of the edge. Elsewhere the pin placer has set each bit beside its logic, and the",
        "place of every bit is given by the top's LEF and DEF.",
        "",
    ]
    header = ["Port", "Width", "Dir", "Layers (pins)", "Position or span (um)", "Pitch (um)", "Bit order"]
    for edge in EDGES:
        if not rows[edge]:
            continue
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), "", f"Positions run {EDGE_SIDES[edge]}.", ""]
        ordered = sorted(rows[edge], key=lambda row: row["start"])
        lines += list_table(header, [row["cells"] for row in ordered], widths=[20, 8, 6, 18, 20, 18, 14])
    lines += ["Supply pins", "~~~~~~~~~~~", "",
              "The routed DEF gives each rail pin shapes where its grid meets the die edge. The count of",
              "shapes on each edge is given in parentheses.", ""]
    lines += list_table(["Net", "Layer", "Edges (shapes)"], supplies)
    sys.stdout.write("\n".join(lines))
    print(f"pin_table: {signals} signal pins in {sum(len(edge_rows) for edge_rows in rows.values())} rows",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
