#!/usr/bin/env python3
"""Abstract view against the routed DEF"""

import argparse
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class ReadError(Exception):
    pass


def fail(message):
    print(f"view-lef: FAIL {message}")
    sys.exit(1)


BLOCKS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE")


def lef_statements(path):
    """Yield (line number, words) of each LEF statement, one a line."""
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[-1] == ";":
                words = words[:-1]
            elif words[-1].endswith(";"):
                words[-1] = words[-1][:-1]
            elif words[0] not in BLOCKS:
                raise ReadError(f"{path} line {number}: statement without ';'")
            yield number, words


def def_statements(handle, path, number=0):
    """Yield (line number, words) of each ';'-ended DEF statement, from the handle's position."""
    words = []
    first = None
    for number, line in enumerate(handle, number + 1):
        if not words and line.split()[:1] == ["END"]:
            yield number, line.split()
            continue
        for word in line.split():
            if first is None:
                first = number
            if word == ";":
                yield first, words
                words = []
                first = None
            else:
                words.append(word)
    if words:
        raise ReadError(f"{path}: statement at line {first} has no end")


def read_lef(path, cell):
    """Outline and pin shapes of one macro, in microns."""
    macro = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    closed = False
    for line, words in lef_statements(path):
        keyword = words[0] if words else ""
        if keyword == "MACRO":
            macro = {"name": words[1], "origin": (0.0, 0.0), "size": None}
            continue
        if macro is None or macro["name"] != cell:
            continue
        try:
            if keyword == "END" and len(words) == 2 and words[1] == cell:
                closed = True
                break
            if in_obs:
                in_obs = keyword != "END"
            elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "SIZE":
                if words[2] != "BY":
                    raise ReadError("SIZE without BY")
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                                                 "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                pass
            elif pin is not None and keyword == "PORT":
                layer = None
            elif pin is not None and keyword == "LAYER":
                if len(words) != 2:
                    raise ReadError(f"LAYER with options {' '.join(words[2:])}")
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                if layer is None:
                    raise ReadError("RECT before any LAYER")
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif pin is not None and keyword == "END":
                if len(words) == 2:
                    pin = None
                layer = None
            else:
                raise ReadError(f"statement {' '.join(words[:3])} is not read")
        except (IndexError, ValueError, ReadError) as error:
            raise ReadError(f"{path} line {line}: {error}") from None
    if macro is None or macro["name"] != cell:
        raise ReadError(f"{path}: no macro {cell}")
    if not closed:
        raise ReadError(f"{path}: macro {cell} has no END")
    if macro["size"] is None:
        raise ReadError(f"{path}: macro {cell} has no SIZE")
    return macro, pins


def numbers_in(words, start, count):
    """Read count coordinates from words such as ( x y ) starting at index start."""
    values = []
    index = start
    while len(values) < count:
        word = words[index]
        if word not in ("(", ")"):
            values.append(int(float(word)))
        index += 1
    while index < len(words) and words[index] == ")":
        index += 1
    return values, index


def read_def(path):
    """Die area and pin shapes, in database units."""
    units = None
    die = None
    pins = {}
    specials = {}
    declared = None
    with open(path, encoding="utf-8") as handle:
        statements = def_statements(handle, path)
        for line, words in statements:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(float(word)) for word in words[1:] if word not in ("(", ")")]
                if len(points) != 4:
                    raise ReadError(f"{path} line {line}: the die is not a rectangle")
                die = (min(points[0], points[2]), min(points[1], points[3]),
                       max(points[0], points[2]), max(points[1], points[3]))
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                break
        if declared is None:
            raise ReadError(f"{path}: no PINS section")
        for line, words in statements:
            if words[:1] != ["-"]:
                if words[:2] != ["END", "PINS"]:
                    raise ReadError(f"{path} line {line}: pin statement starts with {words[:1]}")
                break
            try:
                pins[words[1]] = read_def_pin(words)
            except (IndexError, ValueError, KeyError, ReadError) as error:
                raise ReadError(f"{path} line {line}: pin {words[1]}: {error}") from None
        for line, words in statements:
            if words[:1] == ["SPECIALNETS"]:
                break
        for line, words in statements:
            if words[:1] != ["-"]:
                break
            try:
                specials[words[1]] = read_special_net(words)
            except (IndexError, ValueError, ReadError) as error:
                raise ReadError(f"{path} line {line}: special net {words[1]}: {error}") from None
    if units is None or die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA before the pins")
    if declared != len(pins):
        raise ReadError(f"{path}: PINS declares {declared} pins but holds {len(pins)}")
    return units, die, pins, specials


def read_special_net(words):
    """Wire shapes of one special net, without its vias."""
    shapes = set()
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD") or word == "NEW":
            index += 2 if word == "+" else 1
            if words[index - 1] == "SHIELD":
                index += 1
            layer = words[index]
            width = int(words[index + 1])
            index += 2
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            previous = None
            while index < len(words) and words[index] not in ("+", "NEW"):
                if words[index] != "(":
                    index += 1
                    continue
                end = words.index(")", index)
                values = words[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                point = (x, y, extension)
                if previous is not None:
                    shapes.add(segment(layer, width, previous, point))
                previous = point
                index = end + 1
        elif word == "+" and words[index + 1] == "RECT":
            layer = words[index + 2]
            values, index = numbers_in(words, index + 3, 4)
            shapes.add((layer, min(values[0], values[2]), min(values[1], values[3]),
                        max(values[0], values[2]), max(values[1], values[3])))
        elif word == "+" and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"):
            index += 3
        elif word == "+" and words[index + 1] in ("POLYGON", "VIA"):
            raise ReadError(f"+ {words[index + 1]} is not read")
        else:
            raise ReadError(f"unexpected {word} {words[index + 1] if index + 1 < len(words) else ''}")
    return shapes


def segment(layer, width, start, end):
    """Rectangle of a special wire segment, extended only where the DEF says."""
    half = width // 2
    if start[1] == end[1]:
        low, high = sorted((start, end))
        return (layer, low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda point: point[1])
        return (layer, start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
    raise ReadError("a diagonal wire")


def read_def_pin(words):
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ReadError(f"unexpected {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword in ("SPECIAL",):
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            shapes = []
            ports.append([shapes, None])
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            if words[index] != "(":
                raise ReadError(f"LAYER with options {words[index]}")
            values, index = numbers_in(words, index, 4)
            if not ports:
                ports.append([shapes, None])
            shapes.append((layer, *values))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            values, index = numbers_in(words, index, 2)
            orientation = words[index]
            index += 1
            if not ports:
                ports.append([shapes, None])
            ports[-1][1] = (values[0], values[1], ORIENTATIONS[orientation])
        else:
            raise ReadError(f"+ {keyword} is not read")
    for shapes, placement in ports:
        if placement is None:
            raise ReadError("a port is not placed")
        x, y, (a, b, c, d) = placement
        for layer, x1, y1, x2, y2 in shapes:
            corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
            xs = sorted(point[0] for point in corners)
            ys = sorted(point[1] for point in corners)
            pin["shapes"].add((layer, xs[0], ys[0], xs[1], ys[1]))
    if not pin["shapes"]:
        raise ReadError("no shape")
    return pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the level")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the level")
    parser.add_argument("--cell", required=True, help="macro that the abstract must hold")
    parser.add_argument("--supply-layers", default="",
                        help="layers on which a supply pin must equal its net's special wires instead of its DEF pin")
    args = parser.parse_args()
    supply_layers = set(filter(None, args.supply_layers.split(",")))

    print(f"view-lef: reading {args.lef} and {args.def_file}")
    try:
        macro, lef_pins = read_lef(args.lef, args.cell)
        def_units, die, def_pins, specials = read_def(args.def_file)
    except (OSError, UnicodeDecodeError, ReadError) as error:
        fail(f"not read: {error}")
    if not def_pins:
        fail(f"{args.def_file} has no pins")
    print(f"view-lef: {len(lef_pins)} pins in the abstract, {len(def_pins)} in the DEF")

    # Bring the abstract into the DEF's units, with its origin at the die's lower left corner
    def to_def(value):
        scaled = value * def_units
        if abs(scaled - round(scaled)) > 1e-3:
            raise ValueError(f"{value} um is off the DEF's {1 / def_units:g} um grid")
        return round(scaled)

    problems = []
    try:
        origin = tuple(to_def(value) for value in macro["origin"])
        size = tuple(to_def(value) for value in macro["size"])
        abstract = {}
        for name, pin in lef_pins.items():
            shapes = set()
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                shapes.add((layer, to_def(x1) + die[0] + origin[0], to_def(y1) + die[1] + origin[1],
                            to_def(x2) + die[0] + origin[0], to_def(y2) + die[1] + origin[1]))
            abstract[name] = dict(pin, shapes=shapes)
    except ValueError as error:
        problems.append(f"abstract shape {error}")
        abstract = {}
        origin, size = (0, 0), (0, 0)

    # Compare the outline
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        problems.append(f"size {size[0] / def_units:g} by {size[1] / def_units:g} um, the DEF's die is "
                        f"{die_size[0] / def_units:g} by {die_size[1] / def_units:g} um")
    if origin != (-die[0], -die[1]):
        problems.append(f"origin {macro['origin']} does not put the die's corner at 0 0")

    # Compare every pin by name, direction, layer and shapes
    counts = defaultdict(int)
    for name in sorted(set(def_pins) - set(abstract)):
        problems.append(f"{name} is in the DEF but not in the abstract")
    for name in sorted(set(abstract) - set(def_pins)):
        problems.append(f"{name} is in the abstract but not in the DEF")
    for name in sorted(set(abstract) & set(def_pins)):
        ours, theirs = abstract[name], def_pins[name]
        counts[ours["use"]] += 1
        if supply_layers and ours["use"] in ("POWER", "GROUND"):
            # The abstract draws a supply pin over its net's straps, where the parent's grid lands,
            # so its shapes are compared with those straps and the DEF pin's own edge stubs are left out
            straps = {shape for shape in specials.get(name, set()) if shape[0] in supply_layers}
            if not straps:
                problems.append(f"{name} has no special wires on {','.join(sorted(supply_layers))} in the DEF")
                continue
            stubs = sorted({shape[0] for shape in theirs["shapes"]})
            print(f"view-lef: {name} compared with its {len(straps)} straps on {','.join(sorted(supply_layers))}; "
                  f"its DEF pin's {len(theirs['shapes'])} stubs on {','.join(stubs)} are not in the abstract")
            theirs = dict(theirs, shapes=straps)
        if ours["direction"] != theirs["direction"]:
            problems.append(f"{name} is {ours['direction']} in the abstract and {theirs['direction']} in the DEF")
        if ours["use"] != theirs["use"]:
            problems.append(f"{name} has use {ours['use']} in the abstract and {theirs['use']} in the DEF")
        layers = sorted({shape[0] for shape in ours["shapes"]})
        def_layers = sorted({shape[0] for shape in theirs["shapes"]})
        if layers != def_layers:
            problems.append(f"{name} is on {','.join(layers)} in the abstract and on {','.join(def_layers)} in the DEF")
        elif ours["shapes"] != theirs["shapes"]:
            moved = sorted(ours["shapes"] - theirs["shapes"])[0]
            expected = sorted(theirs["shapes"] - ours["shapes"])[0]
            problems.append(f"{name} on {moved[0]} is at ({moved[1] / def_units:g} {moved[2] / def_units:g}) "
                            f"({moved[3] / def_units:g} {moved[4] / def_units:g}) in the abstract and at "
                            f"({expected[1] / def_units:g} {expected[2] / def_units:g}) "
                            f"({expected[3] / def_units:g} {expected[4] / def_units:g}) in the DEF, "
                            f"{len(ours['shapes'] ^ theirs['shapes'])} shapes differ")
        for layer, x1, y1, x2, y2 in ours["shapes"]:
            if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
                problems.append(f"{name} has a shape on {layer} outside the outline")
                break

    summary = ", ".join(f"{count} {use.lower()}" for use, count in sorted(counts.items()))
    print(f"view-lef: outline {size[0] / def_units:g} by {size[1] / def_units:g} um, pins compared: {summary}")
    for problem in problems[:20]:
        print(f"view-lef: VIOLATION {problem}")
    if len(problems) > 20:
        print(f"view-lef: and {len(problems) - 20} more")
    if problems:
        print(f"view-lef: FAIL {args.lef}: {len(problems)} differences from {args.def_file}")
        sys.exit(1)
    print(f"view-lef: PASS {args.lef}: outline and {len(abstract)} pins equal to {args.def_file}")


if __name__ == "__main__":
    main()
