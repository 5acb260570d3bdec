#!/usr/bin/env python3
"""Static drop estimates of the storm as measured, against sign-off's basis."""

import argparse
import hashlib
import json
import re
import sys


def fail(reason):
    print(f"ir-estimates: FAIL {reason}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"unreadable report {path}: {error}")


def check_layout(report, path, layout):
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        fail(f"{path} names no input {layout}")
    try:
        with open(layout, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
    except OSError as error:
        fail(f"unreadable layout: {error}")
    if recorded != digest:
        fail(f"sign-off's {path} read another {layout} than the one now built")


def drop_pct(report, path, net):
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.match(r"([0-9.]+) %", item.get("text", ""))
            if not match:
                fail(f"unparsed ir item of {net} in {path}: {item.get('text')}")
            return float(match.group(1))
    fail(f"{path} has no drop of {net}")


def power_mw(report, path):
    figure = report.get("figures", {}).get("power_mw")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path} has no power figure")
    return float(figure)


def solved_drop(path):
    try:
        with open(path) as stream:
            log = stream.read()
    except OSError as error:
        fail(f"unreadable grid log: {error}")
    if not re.search(r"^grid: PASS$", log, re.M):
        fail(f"{path} does not end in grid: PASS")
    solved = re.findall(r"^Percentage drop\s*:\s*([0-9.]+) %", log, re.M)
    if len(solved) != 1:
        fail(f"expected one drop of VDD_SW in {path}, found {len(solved)}")
    return float(solved[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--slice-power", required=True)
    parser.add_argument("--switched-log")
    parser.add_argument("--basis-log")
    parser.add_argument("--write-basis", help="write sign-off's slice power for every slice, and stop")
    parser.add_argument("--top-layout", help="the top's DEF, which the top's report must have read")
    parser.add_argument("--slice-layout", help="the slice's DEF, which the slice's report must have read")
    args = parser.parse_args()

    # Read sign-off's drops and the slice power it charges
    top = read_report(args.top_report)
    slice_report = read_report(args.slice_report)
    if args.top_layout:
        check_layout(top, args.top_report, args.top_layout)
    if args.slice_layout:
        check_layout(slice_report, args.slice_report, args.slice_layout)
    top_switched = drop_pct(top, args.top_report, "VDD_SW")
    slice_pct = {net: drop_pct(slice_report, args.slice_report, net) for net in ("VDD_SW", "VSS")}
    slice_basis_mw = power_mw(slice_report, args.slice_report)

    # Read each slice's measured storm power
    measured = {}
    try:
        with open(args.slice_power) as stream:
            for line in stream:
                if not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 2:
                    fail(f"unparsed line in {args.slice_power}: {line.rstrip()}")
                measured[fields[0]] = float(fields[1]) * 1e3
    except OSError as error:
        fail(f"unreadable slice powers: {error}")
    except ValueError:
        fail(f"unparsed power in {args.slice_power}")
    if not measured:
        fail(f"no slice power in {args.slice_power}")
    measured_total = sum(measured.values())
    basis_total = slice_basis_mw * len(measured)
    storing_name, storing_mw = max(measured.items(), key=lambda entry: entry[1])

    # Charge every slice as sign-off does, for the solve at its basis
    if args.write_basis:
        with open(args.write_basis, "w") as stream:
            for name in measured:
                stream.write(f"{name} {slice_basis_mw * 1e-3:.7f}\n")
        print(f"ir-estimates: wrote {len(measured)} slices at {slice_basis_mw:.2f} mW to {args.write_basis}")
        return 0
    if not args.switched_log or not args.basis_log:
        fail("both grid logs are needed")
    solved_pct = solved_drop(args.switched_log)
    basis_pct = solved_drop(args.basis_log)

    # Scale sign-off's drops by current, which static drop follows, and by the solves' ratio
    scaled_top = top_switched * measured_total / basis_total
    solved_ratio_top = top_switched * solved_pct / basis_pct
    storing_scale = storing_mw / slice_basis_mw
    storing_slice = {net: pct * storing_scale for net, pct in slice_pct.items()}

    print(f"ir-estimates: sign-off charges {len(measured)} slices x {slice_basis_mw:.2f} mW = {basis_total:.2f} mW on VDD_SW")
    print(f"ir-estimates: the storm as measured draws {measured_total:.2f} mW on VDD_SW, "
          f"{storing_mw:.2f} mW in {storing_name}, a slice that stores")
    print(f"ir-estimates: top VDD_SW at sign-off's basis {top_switched:.2f}%")
    print(f"ir-estimates: top VDD_SW at the measured power, scaled {scaled_top:.2f}%")
    print(f"ir-estimates: own solve of the top's VDD_SW, every slice at sign-off's power {basis_pct:.2f}%, "
          f"each at its measured power {solved_pct:.2f}%")
    print(f"ir-estimates: top VDD_SW at the measured power, sign-off's figure times the solves' ratio {solved_ratio_top:.2f}%")
    for net in ("VDD_SW", "VSS"):
        print(f"ir-estimates: slice {net} at sign-off's basis {slice_pct[net]:.2f}%, "
              f"in a slice that stores, scaled {storing_slice[net]:.2f}%")
    through = max(scaled_top, solved_ratio_top) + storing_slice["VDD_SW"]
    print(f"ir-estimates: VDD_SW through both levels, larger top figure plus the storing slice {through:.2f}% (limit 2.4%)")
    print("ir-estimates: PASS" if through <= 2.4 else "ir-estimates: OVER")
    return 0 if through <= 2.4 else 1


if __name__ == "__main__":
    sys.exit(main())
