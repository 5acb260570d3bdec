#!/usr/bin/env python3
# SLVT share of cells

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_isolation import ParseError, read_verilog  # noqa: E402

KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
MACRO = re.compile(r"^fakeram")


def count_verilog(paths, top, blocks):
    modules = read_verilog(paths)
    if top not in modules:
        raise ParseError(f"top module {top} not found in {' '.join(paths)}")
    counts = {}

    def walk(name, multiple):
        for cell, instance, _ in modules[name].instances:
            child = modules.get(cell)
            if child is not None and (child.instances or child.assigns) and cell not in blocks:
                walk(cell, multiple)
            else:
                counts[cell] = counts.get(cell, 0) + multiple

    walk(top, 1)
    return counts


def count_def(path):
    counts = {}
    inside = False
    statement = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return counts
            if not inside:
                continue
            statement += words
            if not statement[-1].endswith(";"):
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise ParseError(f"{path}:{number}: cannot read component '{' '.join(statement[:4])}'")
            counts[statement[2]] = counts.get(statement[2], 0) + 1
            statement = []
    raise ParseError(f"{path}: no complete COMPONENTS section")


def classify(counts, blocks, label):
    table = {"LVT": 0, "RVT": 0, "SLVT": 0, "SRAM": 0, "physical": 0, "macro": 0, "block": 0}
    for cell, number in counts.items():
        match = KIT_CELL.match(cell)
        if cell in blocks:
            table["block"] += number
        elif MACRO.match(cell):
            table["macro"] += number
        elif match and PHYSICAL.match(match.group("base")):
            table["physical"] += number
        elif match:
            table[FLAVOURS[match.group("flavour")]] += number
        else:
            raise ParseError(f"{label}: cell {cell} is neither a kit cell, a macro nor a named block")
    return table


def main():
    parser = argparse.ArgumentParser(description="Checks the SLVT share of standard cells against a limit.")
    parser.add_argument("levels", nargs="+", metavar="MODULE=NETLIST[:COPIES]",
                        help="a level, its Verilog or DEF netlist, and how many copies the unit holds")
    parser.add_argument("--blocks", default="lmu_slice", help="hardened blocks, comma-separated, left out of a level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    levels = []
    for entry in arguments.levels:
        match = re.match(r"^([^=]+)=(.+?)(?::(\d+))?$", entry)
        if not match:
            print(f"check_vt_share: cannot read level '{entry}'")
            print("VT SHARE FAIL (netlist not read)")
            return 2
        levels.append((match.group(1), match.group(2).split(","), int(match.group(3) or 1)))
    blocks = {name for name, _, _ in levels} | set(filter(None, arguments.blocks.split(",")))

    results = []
    try:
        for name, paths, copies in levels:
            print(f"check_vt_share: reading {name} from {' '.join(paths)}")
            if len(paths) == 1 and paths[0].endswith(".def"):
                counts = count_def(paths[0])
            else:
                counts = count_verilog(paths, name, blocks - {name})
            results.append((name, copies, classify(counts, blocks - {name}, name)))
    except (ParseError, OSError) as error:
        print(f"check_vt_share: ERROR {error}")
        print("VT SHARE FAIL (netlist not read)")
        return 2

    failed = False
    total = {"LVT": 0, "RVT": 0, "SLVT": 0, "SRAM": 0}
    print(f"{'level':<12} {'copies':>6} {'cells':>9} {'LVT':>9} {'RVT':>7} {'SLVT':>7} {'SRAM':>6} {'SLVT %':>7}")
    for name, copies, table in results:
        cells = sum(table[key] for key in total)
        share = 100.0 * table["SLVT"] / cells if cells else 0.0
        print(f"{name:<12} {copies:>6} {cells:>9} {table['LVT']:>9} {table['RVT']:>7} {table['SLVT']:>7} "
              f"{table['SRAM']:>6} {share:>7.2f}")
        if table["physical"] or table["macro"]:
            print(f"{'':<12} not counted: {table['physical']} fill, tap and decap cells, {table['macro']} macros")
        if cells == 0:
            print(f"check_vt_share: {name} has no standard cells")
            failed = True
        elif share > arguments.limit:
            print(f"check_vt_share: {name} is above the limit of {arguments.limit:.0f}%")
            failed = True
        for key in total:
            total[key] += copies * table[key]
    if len(results) > 1:
        cells = sum(total.values())
        share = 100.0 * total["SLVT"] / cells if cells else 0.0
        print(f"{'unit':<12} {'':>6} {cells:>9} {total['LVT']:>9} {total['RVT']:>7} {total['SLVT']:>7} "
              f"{total['SRAM']:>6} {share:>7.2f}")
        if share > arguments.limit:
            print(f"check_vt_share: the unit is above the limit of {arguments.limit:.0f}%")
            failed = True
    print("VT SHARE FAIL" if failed else "VT SHARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
