#!/usr/bin/env python3
"""Power by state: tables from the power sessions of make power-states."""

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

STATES = [
    ("storm", "RUN storm", "storm",
     "storm run, from the first to the last measured request"),
    ("idle", "RUN idle", "load_hit",
     "load_hit run, a quiet gap after power-up with no request, fill or neighbor beat"),
    ("slices_off", "SLICES_OFF", "power_cycle",
     "power_cycle run, first off window from 32 cycles after the power-down acknowledge to the power-up command"),
    ("neighbor", "Neighbor stream alone", "load_hit",
     "load_hit run, the same quiet gap with a random neighbor beat every cycle"),
    ("storm_neighbor", "Neighbor stream in the storm", "storm",
     "storm run with a random neighbor beat every cycle, first to last measured request"),
]
CLASSES = [("clock_tree", "Clock tree"), ("register", "Registers"), ("logic", "Logic"),
           ("buffer", "Buffers"), ("sram", "SRAMs"), ("leakage", "Leakage")]
COUNT_WORDS = {6: "six", 8: "eight"}
CORNERS = ["SS", "TT", "FF"]

TOP_DROP_BUDGET = 1.8
STORM_MARGIN = 1.25


def fail(message):
    print(f"power-states: FAIL {message}")
    sys.exit(1)


def read_signoff(path, slice_count, layout=None):
    """Storm figures of the top's sign-off report: unit, top and slice power in mW, window, drop in %."""
    if not path.is_file():
        fail(f"missing sign-off report {path}")
    report = json.loads(path.read_text())

    # Refuse a report made on another layout than the one measured here
    if layout:
        recorded = report.get("inputs", {}).get(layout)
        if recorded is None:
            fail(f"{path} names no input {layout}")
        if recorded != hashlib.sha256(Path(layout).read_bytes()).hexdigest():
            fail(f"sign-off's {path} read another {layout} than the one now built")
    figures = report.get("figures", {})
    try:
        unit = figures["power_mw"]
        slices = figures["macro_power_mw"]
        window = (round(figures["bench_storm_start_ns"], 1), round(figures["bench_storm_end_ns"], 1))
    except KeyError as error:
        fail(f"{path} lacks the figure {error}")
    drop = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if found and value:
            drop[found.group(1)] = float(value.group(1))
    if "VDD" not in drop or "VSS" not in drop:
        fail(f"{path} gives no drop of VDD and VSS")
    return {"name": report.get("name", path.parent.name), "unit_mw": unit, "top_mw": unit - slices,
            "slice_mw": slices / slice_count, "window_ns": window, "drop": drop}


def read_classes(path):
    """Class sums of one scope in watts."""
    if not path.is_file():
        fail(f"missing {path}")
    sums = {}
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                sums[row["class"]] = float(row["power_w"])
            except (KeyError, ValueError):
                fail(f"unparsed row in {path}: {row}")
    missing = [name for name, _ in CLASSES if name not in sums]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return sums


def read_annotation(path):
    if not path.is_file():
        fail(f"missing {path}")
    fields = path.read_text().split()
    if len(fields) != 4:
        fail(f"unparsed annotation {path}")
    return int(fields[1]), int(fields[2]), float(fields[3])


def read_window(log):
    if not log.is_file():
        fail(f"missing {log}")
    text = log.read_text()
    match = re.search(r"^POWER WINDOW (\S+) (\d+) (\d+) (\d+)$", text, re.M)
    if not match or "BENCH PASS" not in text.splitlines():
        fail(f"{log} has no window or no bench pass")
    window = {"start_ns": int(match.group(2)) / 1000.0, "end_ns": int(match.group(3)) / 1000.0,
              "cycles": int(match.group(4))}
    bench = re.search(r"^POWER BENCH WINDOW ([0-9.]+) ([0-9.]+)$", text, re.M)
    if bench:
        window["bench_start_ns"] = float(bench.group(1))
        window["bench_end_ns"] = float(bench.group(2))
    return window


def read_grid(log):
    if not log.is_file():
        fail(f"missing {log}")
    text = log.read_text()
    if "grid: PASS" not in text.splitlines():
        fail(f"{log} did not pass")
    worst_points = dict((net, (cell, float(x), float(y))) for net, cell, x, y in
                        re.findall(r"^grid: (\S+) worst at (\S+) \((\S+) (\S+)\)", text, re.M))
    nets = {}
    for block in re.findall(r"########## IR report #+\n(.*?)#####", text, re.S):
        net = re.search(r"^Net\s*:\s*(\S+)", block, re.M)
        power = re.search(r"^Total power\s*:\s*(\S+) W", block, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", block, re.M)
        share = re.search(r"^Percentage drop\s*:\s*(\S+) %", block, re.M)
        if not (net and power and worst and share):
            fail(f"unparsed IR report in {log}")
        nets[net.group(1)] = {"power_mw": float(power.group(1)) * 1e3, "worst_mv": float(worst.group(1)) * 1e3,
                              "drop_percent": float(share.group(1))}
    for net in ("VDD", "VSS"):
        if net not in nets or net not in worst_points:
            fail(f"no IR report of {net} in {log}")
        nets[net]["worst_cell"], nets[net]["worst_x"], nets[net]["worst_y"] = worst_points[net]
    return nets


def milliwatts(sums):
    return {name: sums[name] * 1e3 for name, _ in CLASSES}


def add(first, second):
    return {name: first[name] + second[name] for name, _ in CLASSES}


def compare_instances(ours_path, signoff_path):
    """Sign-off's own per-instance figures summed into this run's classes (mW)."""
    classes = {}
    ours = {}
    with ours_path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            classes[name] = row["class"]
            ours[name] = (float(row["internal_w"]) + float(row["switching_w"]), float(row["leakage_w"]))
    theirs = {name: 0.0 for name, _ in CLASSES}
    matched = 0
    with signoff_path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            if name not in classes:
                continue
            matched += 1
            theirs[classes[name]] += (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
            theirs["leakage"] += float(row["leakage_w"]) * 1e3
    return theirs, matched, len(classes)


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", type=Path, required=True)
    parser.add_argument("--sims", type=Path, required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--min-annotated", type=float, required=True)
    parser.add_argument("--signoff-instances", type=Path)
    parser.add_argument("--signoff-report", type=Path, required=True, help="the top's sign-off report.json")
    parser.add_argument("--signoff-layout", help="the top's DEF, which the sign-off report must have read")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--target", default="power-states", help="the make target named in the table's first line")
    parser.add_argument("--title", default="Power by state")
    arguments = parser.parse_args()
    slice_count = arguments.slices
    slice_words = COUNT_WORDS.get(slice_count, str(slice_count))
    signoff = read_signoff(arguments.signoff_report, slice_count, arguments.signoff_layout)

    # Gather each state
    results = {}
    for key, label, run, source in STATES:
        window = read_window(arguments.sims / key / "sim.log")
        top = milliwatts(read_classes(arguments.power / key / "top" / "top.tsv"))
        annotations = [read_annotation(arguments.power / key / "top" / "top.annotation")]
        slices = []
        if key != "slices_off":
            for index in range(slice_count):
                slices.append(milliwatts(read_classes(arguments.power / key / "slice" / f"slice{index}.tsv")))
                annotations.append(read_annotation(arguments.power / key / "slice" / f"slice{index}.annotation"))
        switched = {name: 0.0 for name, _ in CLASSES}
        for figures in slices:
            switched = add(switched, figures)
        lowest = min(share for _, _, share in annotations)
        if lowest < arguments.min_annotated:
            fail(f"{key}: a scope annotated {100 * lowest:.2f}% of its pins")
        results[key] = {
            "label": label, "run": run, "source": source, "window": window,
            "rails": {"VDD": top, "VDD_SW": switched, "unit": add(top, switched)},
            "slice_totals_mw": [sum(figures.values()) for figures in slices],
            "lowest_annotated": lowest,
            "pins": sum(pins for _, pins, _ in annotations),
        }
        total = sum(results[key]["rails"]["unit"].values())
        print(f"power-states: {label}: {total:.2f} mW, lowest annotation {100 * lowest:.2f}%")

    # Leakage by corner with no activity, every slice on VDD_SW
    leakage = {}
    for corner in CORNERS:
        top = read_classes(arguments.power / f"leakage_{corner}" / "top" / "leakage.tsv")["leakage"] * 1e3
        one_slice = read_classes(arguments.power / f"leakage_{corner}" / "slice" / "leakage.tsv")["leakage"] * 1e3
        leakage[corner] = {"VDD": top, "VDD_SW": slice_count * one_slice, "unit": top + slice_count * one_slice}

    grid = {key: read_grid(arguments.power / "grid" / key / "grid.log") for key in ("storm", "storm_neighbor")}

    # Compare the storm with sign-off
    signoff_unit = signoff["unit_mw"]
    signoff_top = signoff["top_mw"]
    signoff_slice = signoff["slice_mw"]
    signoff_window = signoff["window_ns"]
    signoff_drop = signoff["drop"]
    storm = results["storm"]
    storm_unit = sum(storm["rails"]["unit"].values())
    storm_top = sum(storm["rails"]["VDD"].values())
    storm_slice = sum(storm["slice_totals_mw"]) / slice_count
    crosscheck = {
        "unit_mw": storm_unit, "top_mw": storm_top, "slice_mean_mw": storm_slice,
        "signoff_unit_mw": signoff_unit, "signoff_top_mw": signoff_top, "signoff_slice_mw": signoff_slice,
        "window_matches": (storm["window"].get("bench_start_ns"), storm["window"].get("bench_end_ns")) ==
        signoff_window,
    }
    signoff_classes = None
    if arguments.signoff_instances and arguments.signoff_instances.is_file():
        signoff_classes, matched, cells = compare_instances(arguments.power / "storm" / "top" / "top.instances.tsv",
                                                            arguments.signoff_instances)
        crosscheck["signoff_top_classes_mw"] = signoff_classes
        crosscheck["signoff_cells_matched"] = [matched, cells]
        print(f"power-states: sign-off's per-instance figures matched {matched} of {cells} top cells")
    else:
        print(f"power-states: no sign-off per-instance figures at {arguments.signoff_instances}, "
              "so the top's classes are not compared")

    def percent(ours, theirs):
        return f"{100.0 * (ours - theirs) / theirs:+.1f}%"

    # Machine-readable results
    out = arguments.power
    document = {"inputs": {"top_db": arguments.top_db, "slice_db": arguments.slice_db, "top_spef": arguments.top_spef,
                           "slice_spef": arguments.slice_spef, "corner": "TT"},
                "states": results, "leakage_mw": leakage, "grid": grid, "storm_crosscheck": crosscheck}
    (out / "power_states.json").write_text(json.dumps(document, indent=2) + "\n")
    with (out / "power_states.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["state", "rail", "class", "power_mw", "window_start_ns", "window_end_ns", "cycles",
                         "lowest_annotated"])
        for key, entry in results.items():
            for rail, figures in entry["rails"].items():
                for name, _ in CLASSES:
                    writer.writerow([key, rail, name, f"{figures[name]:.4f}", entry["window"]["start_ns"],
                                     entry["window"]["end_ns"], entry["window"]["cycles"],
                                     f"{entry['lowest_annotated']:.4f}"])
        for corner, figures in leakage.items():
            for rail, value in figures.items():
                writer.writerow([f"leakage_{corner}", rail, "leakage", f"{value:.4f}", "", "", "", ""])

    # Tables for the integration notes
    lines = [f".. Generated by scripts/power_states.py through make {arguments.target}; do not edit.", "",
             arguments.title, "=" * len(arguments.title), "",
             f"The figures below are the unit's power at TT (0.7 V, 25 C) on the routed netlists "
             f"({arguments.top_db} and {arguments.slice_db}) with their parasitics ({arguments.top_spef} and "
             f"{arguments.slice_spef}). The activity of each state comes from a four-state simulation of both "
             "routed netlists with the kit's cell models, dumped at net level for the top and for each slice over "
             f"the window given. The power of VDD_SW is the sum of the {slice_words} slices, each computed on the "
             "slice's layout from its own dump. The two rails share VSS.", "",
             "SRAM figures rest on the kit's SRAM Liberty, which charges 2.85 mW per SRAM at one access per "
             "cycle against the requirements' 2.0 mW, so they are estimates.", ""]
    header = ["State", "Rail"] + [title for _, title in CLASSES] + ["Total"]
    rows = []
    for key, entry in results.items():
        for rail in ("VDD", "VDD_SW", "unit"):
            figures = entry["rails"][rail]
            if key == "slices_off" and rail == "VDD_SW":
                rows.append(["", rail] + ["0 (rail off)"] * len(CLASSES) + ["0"])
                continue
            rows.append([entry["label"] if rail == "VDD" else "", "Unit" if rail == "unit" else rail] +
                        [f"{figures[name]:.2f}" for name, _ in CLASSES] + [f"{sum(figures.values()):.2f}"])
    lines += table("Power by state, rail and class at TT (mW)", header, rows)

    lines += ["Registers include the scan flops, and the clock tree is every buffer, inverter or clock gate that "
              "drives a clock. Buffers include the hold buffers. Logic is every other cell, the isolation clamps "
              "among them. Leakage is the leakage of all of them at TT with each state's activity.", ""]

    rows = []
    for key, entry in results.items():
        window = entry["window"]
        rows.append([entry["label"], f"``+test={entry['run']}``", f"{window['start_ns']:.1f} to {window['end_ns']:.1f}",
                     str(window["cycles"]), entry["source"], f"{100 * entry['lowest_annotated']:.2f}%"])
    lines += table("Activity of each state", ["State", "Run", "Window (ns)", "Cycles", "Activity source",
                                              "Lowest annotation"], rows)
    lines += [f"Annotation is the share of the cell pins of a level that take their activity from the dump, and the "
              f"table gives the lowest of the top and the {slice_words} slices. A state under "
              f"{100 * arguments.min_annotated:.0f}% fails. While the slices are off, the testbench keeps clk and "
              "clk_csr running, holds one request on the request port (req_valid high, req_ready low), reads "
              "STATUS once through the register port and changes lines in its L2 model, which toggles no port. "
              "The neighbor bus is stopped for that window, so that the top is idle apart from its clocks.", ""]

    rows = []
    for rail in ("VDD", "VDD_SW", "unit"):
        rows.append(["Unit" if rail == "unit" else rail] + [f"{leakage[corner][rail]:.3f}" for corner in CORNERS])
    lines += table("Leakage by corner with no activity read (mW)", ["Rail", "SS", "TT", "FF"], rows)
    lines += ["The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), so FF leaks "
              "least. The kit has one SRAM Liberty, at TT, so the SRAMs' 1.03 mW a slice is the same at every "
              "corner. Leakage is taken with the layout tool's default activity, so it differs slightly from the "
              "TT leakage of each state. While the slices are off, VDD_SW leaks nothing.", ""]

    rows = [["Unit", f"{storm_unit:.1f}", f"{signoff_unit:.1f}", percent(storm_unit, signoff_unit)],
            ["Top (VDD)", f"{storm_top:.1f}", f"{signoff_top:.1f}", percent(storm_top, signoff_top)],
            ["Slice 0", f"{storm['slice_totals_mw'][0]:.2f}", f"{signoff_slice:.2f}",
             percent(storm["slice_totals_mw"][0], signoff_slice)],
            [f"Slice, mean of {slice_words}", f"{storm_slice:.2f}", f"{signoff_slice:.2f}",
             percent(storm_slice, signoff_slice)]]
    if signoff_classes:
        ours = storm["rails"]["VDD"]
        for name, title in CLASSES:
            if name == "sram":
                continue
            rows.append([f"Top {title.lower()}", f"{ours[name]:.2f}", f"{signoff_classes[name]:.2f}",
                         percent(ours[name], signoff_classes[name]) if signoff_classes[name] else "none"])
    lines += table(f"RUN storm against sign-off's run of {signoff['name']} (mW)", ["Figure", "This run", "Sign-off", "Difference"],
                   rows)
    if signoff_classes:
        lines += ["Sign-off's top figures by class are its own per-instance powers summed into the classes above.",
                  ""]
    else:
        lines += ["Sign-off's per-instance figures were not found, so the top's classes are not compared.", ""]
    lines += [f"Sign-off takes the power of slice 0 in the storm and counts it {slice_words} times. The table below "
              "gives each slice's own total in the storm, which shows how far the slices differ.", ""]
    lines += table("Each slice in the storm (mW)", ["State"] + [f"Slice {index}" for index in range(slice_count)],
                   [[results[key]["label"]] + [f"{value:.2f}" for value in results[key]["slice_totals_mw"]]
                    for key in ("storm", "storm_neighbor")])

    rows = []
    for key in ("storm", "storm_neighbor"):
        for net in ("VDD", "VSS"):
            figure = grid[key][net]
            rows.append([results[key]["label"] if net == "VDD" else "", net, f"{figure['power_mw']:.1f}",
                         f"{figure['worst_mv']:.2f}", f"{figure['drop_percent']:.2f}%",
                         f"{STORM_MARGIN * figure['drop_percent']:.2f}%",
                         f"{figure['worst_cell']} ({figure['worst_x']:.0f}, {figure['worst_y']:.0f})",
                         f"{signoff_drop[net]:.2f}%" if key == "storm" else ""])
    lines += table("Static drop of the top, estimate",
                   ["State", "Net", "Power (mW)", "Worst drop (mV)", "Drop", "At 1.25 times", "Worst cell (um)",
                    "Sign-off"], rows)
    lines += [f"The drop is an estimate from the layout tool's grid analysis of the top, fed at its bump points, with "
              f"the top's cells at the state's activity and each slice's own power returned through VSS. Drop is a "
              f"share of 0.7 V. The top's budget is {TOP_DROP_BUDGET}% at storm power, which the first row holds to "
              f"sign-off's figures at the same activity. The slices' own grids and VDD_SW are not analyzed here.", ""]
    (out / "power_states.rst").write_text("\n".join(lines))
    print(f"power-states: wrote {out / 'power_states.rst'}, {out / 'power_states.json'} and {out / 'power_states.csv'}")


if __name__ == "__main__":
    main()
