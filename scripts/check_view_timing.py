#!/usr/bin/env python3
"""Timing view against the routed level"""

import argparse
import csv
import sys

from liberty import LibertyError, View

# A view arc may differ from the timer's figure by 5 ps either way. The view's own
# table model parts from the timer by up to 4 ps, on setup with a 40 ps transition at
# some inputs of the top and on one hold arc of the slice. A view of the wrong corner
# is off by more than that on nearly every arc.
TOLERANCE_PS = 5.0

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
TABLES = {"setup": "constraint", "hold": "constraint", "late": "cell", "early": "cell",
          "insertion_min": "cell", "insertion_max": "cell"}
CLOCK_TREE = {"min_clock_tree_path": "insertion_min", "max_clock_tree_path": "insertion_max"}
KNOWN_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_pulse_width", "minimum_period",
               "min_clock_tree_path", "max_clock_tree_path"}


def fail(message):
    print(f"view-timing: FAIL {message}")
    sys.exit(1)


def arcs(view, pin_name, clock_port):
    """The pin's arcs against one clock port, by quantity."""
    found = {}
    for timing in view.pins[pin_name].children("timing"):
        kind = timing.attr("timing_type", "combinational")
        if kind not in KNOWN_TYPES:
            raise LibertyError(f"line {timing.line}: pin {pin_name} has an arc of type {kind}, which is not checked")
        if kind in CLOCK_TREE:
            if pin_name != clock_port:
                continue
            quantity = CLOCK_TREE[kind]
        elif timing.attr("related_pin") != clock_port:
            continue
        elif kind == "rising_edge":
            # The view writer keeps the earliest arrival in a second clock arc marked by an sdf_cond
            quantity = "early" if timing.attr("sdf_cond") is not None else "late"
        else:
            quantity = {value: key for key, value in CHECK_TYPES.items()}.get(kind)
        if quantity is None:
            continue
        if quantity in found:
            raise LibertyError(f"line {timing.line}: pin {pin_name} has two {quantity} arcs to {clock_port}")
        found[quantity] = timing
    return found


def view_value(view, timing, row, quantity):
    clock_slew = float(row["clock_slew"]) / view.time_scale
    data_slew = float(row["data_slew"]) / view.time_scale
    if TABLES[quantity] == "constraint":
        table = view.table(timing, f"{row['transition']}_constraint")
        value = table.evaluate(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
    elif quantity.startswith("insertion"):
        table = view.table(timing, f"cell_{row['transition']}")
        value = table.evaluate(input_net_transition=clock_slew)
    else:
        table = view.table(timing, f"cell_{row['transition']}")
        # The load axis counts the port's own pin capacitance as part of the net it drives
        load = (float(row["load"]) + view.capacitance(row["port"])) / view.load_scale
        value = table.evaluate(input_net_transition=clock_slew, total_output_net_capacitance=load)
    return value * view.time_scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty view of the level")
    parser.add_argument("timing", help="port timing of the routed level (CSV)")
    parser.add_argument("--cell", required=True, help="cell that the view must hold")
    parser.add_argument("--interfaces", default="", help="port prefixes that each need a compared arc")
    parser.add_argument("--report", help="CSV of every comparison")
    args = parser.parse_args()

    print(f"view-timing: reading {args.view}")
    try:
        view = View(args.view)
    except (OSError, UnicodeDecodeError, LibertyError) as error:
        fail(f"view not read: {error}")
    if view.cell.name != args.cell:
        fail(f"view holds cell {view.cell.name}, not {args.cell}")

    try:
        with open(args.timing, newline="", encoding="utf-8") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"timing not read: {error}")
    ports = {row["port"]: row["transition"] for row in rows if row["quantity"] == "port"}
    rows = [row for row in rows if row["quantity"] != "port"]
    measured = [row for row in rows if row["value"]]
    unchecked = [row for row in rows if not row["value"]]
    if not measured:
        fail(f"no port timing in {args.timing}")
    print(f"view-timing: {len(measured)} figures of the routed level from {args.timing}")

    # The view must hold every port of the layout, in the same direction, and no other pin
    problems = []
    if not ports:
        fail(f"no port list in {args.timing}")
    for name in sorted(set(ports) - set(view.pins)):
        problems.append(f"{name} is a port of the layout but not a pin of the view")
    for name in sorted(set(view.pins) - set(ports)):
        problems.append(f"{name} is a pin of the view but not a port of the layout")
    for name in sorted(set(ports) & set(view.pins)):
        if view.pins[name].attr("direction") != ports[name]:
            problems.append(f"{name} is {ports[name]} in the layout and {view.pins[name].attr('direction')} in the view")
    print(f"view-timing: {len(ports)} ports of the layout, {len(view.pins)} pins in the view")

    # Compare each figure with the view's arc at the same transitions and load
    results = []
    seen = set()
    for row in measured:
        port, clock_port, quantity = row["port"], row["clock_port"], row["quantity"]
        if port not in view.pins:
            problems.append(f"{port} is sampled in the layout but missing from the view")
            continue
        try:
            timing = arcs(view, port, clock_port).get(quantity)
            if timing is None:
                problems.append(f"{port} has a {quantity} path to {clock_port} but the view has no such arc")
                continue
            expected = view_value(view, timing, row, quantity)
        except LibertyError as error:
            fail(f"view not read: {error}")
        measured_value = float(row["value"])
        difference = expected - measured_value
        limit = TOLERANCE_PS
        results.append(dict(row, view=f"{expected:.4f}", difference=f"{difference:.4f}",
                            limit=f"{limit:.4f}", verdict="ok" if abs(difference) <= limit else "off"))
        seen.add((port, clock_port, quantity))

    # Every arc of a sampled port must have been timed, or be named as unchecked
    excused = {(row["port"], row["clock_port"], row["quantity"].split("_", 1)[1])
               for row in unchecked if row["quantity"] != "none"}
    clock_ports = sorted({row["clock_port"] for row in rows if row["clock_port"]})
    for port in sorted({row["port"] for row in rows}):
        if port not in view.pins:
            problems.append(f"{port} is sampled in the layout but missing from the view")
            continue
        for clock_port in clock_ports:
            try:
                found = arcs(view, port, clock_port)
            except LibertyError as error:
                fail(f"view not read: {error}")
            for quantity in sorted(found):
                key = (port, clock_port, quantity)
                if key in seen:
                    continue
                if key in excused:
                    print(f"view-timing: unchecked {port} {quantity} to {clock_port}: the layout times it only as a path-delay exception")
                    continue
                problems.append(f"{port} has a view arc ({quantity} from {clock_port}) that the layout does not time")

    # Report the worst difference of each quantity
    print(f"view-timing: tolerance {TOLERANCE_PS} ps either way")
    print(f"{'quantity':13} {'condition':9} {'arcs':>5} {'worst':>9}  {'port':24} {'layout':>9} {'view':>9}")
    for quantity in ("setup", "hold", "late", "early", "insertion_min", "insertion_max"):
        for condition in sorted({row["condition"] for row in results}):
            group = [row for row in results if row["quantity"] == quantity and row["condition"] == condition]
            if not group:
                continue
            worst = max(group, key=lambda row: abs(float(row["difference"])))
            print(f"{quantity:13} {condition:9} {len(group):5} {float(worst['difference']):+9.2f}  "
                  f"{worst['port'] + ' ' + worst['transition']:24} {float(worst['value']):9.2f} {float(worst['view']):9.2f}")

    if args.report:
        with open(args.report, "w", newline="", encoding="utf-8") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(results[0].keys()) if results else ["port"])
            writer.writeheader()
            writer.writerows(results)

    # Each named interface needs setup and hold compared on an input, and both arrivals on an output
    for prefix in filter(None, args.interfaces.split(",")):
        ports = {row["port"] for row in rows if row["port"].startswith(prefix) and row["port"] in view.pins}
        directions = {view.pins[port].attr("direction") for port in ports}
        quantities = {row["quantity"] for row in results if row["port"].startswith(prefix)}
        needed = set()
        if "input" in directions:
            needed |= {"setup", "hold"}
        if "output" in directions:
            needed |= {"late", "early"}
        if not ports:
            problems.append(f"no arc of interface {prefix}* was compared")
        elif needed - quantities:
            problems.append(f"no {' or '.join(sorted(needed - quantities))} arc of interface {prefix}* was compared")

    problems = list(dict.fromkeys(problems))
    off = [row for row in results if row["verdict"] == "off"]
    for row in off[:20]:
        print(f"view-timing: VIOLATION {row['port']} {row['quantity']} {row['transition']} at {row['condition']} ports: "
              f"layout {float(row['value']):.2f} ps, view {float(row['view']):.2f} ps")
    for problem in problems[:20]:
        print(f"view-timing: VIOLATION {problem}")
    if off or problems:
        print(f"view-timing: FAIL {args.view}: {len(off)} of {len(results)} arcs off, {len(problems)} other differences")
        sys.exit(1)
    print(f"view-timing: PASS {args.view}: {len(results)} arcs within tolerance")


if __name__ == "__main__":
    main()
