#!/usr/bin/env python3
"""Broken copies of a level's views"""

import argparse
import re
import sys

STEP = 0.216


def bad(message):
    print(f"view-bad: {message}")
    sys.exit(1)


def pin_blocks(lines, name):
    """Line range of one PIN block."""
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["PIN", name]), None)
    if start is None:
        bad(f"no pin {name}")
    end = next(index for index in range(start, len(lines)) if lines[index].split()[:2] == ["END", name])
    return start, end


def moved(lines, name):
    """Shift every shape of the pin one track along the edge."""
    start, end = pin_blocks(lines, name)
    count = 0
    for index in range(start, end):
        words = lines[index].split()
        if words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            lines[index] = f"        RECT  {x1 + STEP:.3f} {y1:.3f} {x2 + STEP:.3f} {y2:.3f} ;\n"
            count += 1
    if not count:
        bad(f"pin {name} has no shape to move")
    print(f"Bad case: {name} moved {STEP} um in x")
    return lines


def relayered(lines, name):
    """Put the pin two metal layers away from its own."""
    start, end = pin_blocks(lines, name)
    for index in range(start, end):
        match = re.match(r"(\s*LAYER\s+)M(\d+)(\s*;.*)", lines[index], re.DOTALL)
        if match:
            level = int(match.group(2))
            other = level + 2 if level <= 5 else level - 2
            lines[index] = f"{match.group(1)}M{other}{match.group(3)}"
            print(f"Bad case: {name} moved from M{level} to M{other}")
            return lines
    bad(f"pin {name} has no layer")


def dropped(lines, name):
    """Leave the pin out."""
    start, end = pin_blocks(lines, name)
    print(f"Bad case: {name} left out")
    return lines[:start] + lines[end + 1:]


def truncated(lines, name):
    """Cut the file inside the pin."""
    start, end = pin_blocks(lines, name)
    print(f"Bad case: cut inside {name}")
    return lines[:start + 3]


CASES = {"moved": moved, "relayered": relayered, "dropped": dropped, "truncated": truncated}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source", help="abstract or timing view to break")
    parser.add_argument("pin")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source, encoding="utf-8") as handle:
        lines = handle.readlines()
    if args.source.endswith(".lib"):
        if args.case != "truncated":
            bad("only a cut timing view is made here")
        start = next((index for index, line in enumerate(lines) if f'pin("{args.pin}")' in line), None)
        if start is None:
            bad(f"no pin {args.pin}")
        print(f"Bad case: cut inside {args.pin}")
        lines = lines[:start + 12]
    else:
        lines = CASES[args.case](lines, args.pin)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
