#!/usr/bin/env python3
# Hand-off manifest

import argparse
import fnmatch
import hashlib
import os
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
WORDS = {6: "six", 8: "eight"}

# What each file is, by its path under the hand-off folder
WHAT = [
    ("source.txt", "Commit and state of the working tree that every file here was made from."),
    ("gds/lmu_top.gds", "Layout of the top with its {slices} slices and their {srams} SRAMs merged. The kit has no "
     "SRAM layout, so each SRAM is drawn from its LEF (pins and outline)."),
    ("gds/lmu_slice.gds", "Layout of the slice alone, with its eight SRAMs drawn from their LEF."),
    ("lef/lmu_top.lef", "Abstract of the top: outline, signal pins on their layers and edges, obstructions on M1 to "
     "M7, and the VDD, VDD_SW and VSS pins over every M8 and M9 strap of the routed grid (the layout tool writes "
     "these pins only as stubs on the die edge, so they are drawn again from the supply nets' straps)."),
    ("lef/lmu_slice.lef", "Abstract of the slice, as the top's build reads it: signal pins on M3 and M5 at the south "
     "edge, VDD_SW and VSS pins on M6, obstructions on M1 to M6."),
    ("lib/lmu_top_*.lib", "Timing view of the top at {tag}, functional mode. It was written in a session of its own "
     "with only the {tag} cell libraries, the slice's {corner} view and the SRAM view loaded, from the functional "
     "constraints without the driving cell, on parasitics extracted from the routed top (spef/lmu_top_{corner}.spef). "
     "The layout tool leaves path exceptions with -to or -through out of the view, so the view may be tighter "
     "than the constraints."),
    ("lib/lmu_slice_*.lib", "Timing view of the slice at {tag}, functional mode, as the slice's build wrote it in a "
     "session of its own from constraints without the driving cell."),
    ("spef/lmu_top_*.spef", "Parasitics of the routed top, extracted in the {corner} view's session. The kit has one "
     "extraction rule set (rcx_patterns.rules) and no corner of its own, so the three corners' files come from the "
     "same rules."),
    ("spef/lmu_slice_*.spef", "Parasitics of the routed slice, extracted in its {corner} view's session by the "
     "slice's build. The kit has one extraction rule set (rcx_patterns.rules) and no corner of its own, so the three "
     "corners' files come from the same rules."),
    ("netlist/lmu_top.v", "Routed netlist of the top with scan stitched, as the layout wrote it."),
    ("netlist/lmu_slice.v", "Routed netlist of the slice with scan stitched, as the layout wrote it."),
    ("netlist/lmu_top.pg.v", "Routed netlist of the top with supply pins and physical cells, for the chip's LVS and "
     "power-aware simulation."),
    ("netlist/lmu_slice.pg.v", "Routed netlist of the slice with supply pins and physical cells, for the chip's LVS "
     "and power-aware simulation."),
    ("constraints/*.func.sdc", "Functional-mode constraints. Sign-off reads them as the functional mode, and the "
     "layout flows time with them (the top's with scan_en left free). Each mode's file sources the level's ports "
     "file by the path constraints/NAME.ports.sdc, so read it from this folder."),
    ("constraints/*.shift.sdc", "Scan-shift constraints. Sign-off reads them as the shift mode, and the slice's "
     "layout flow also repairs against them. They source the ports file like the functional ones."),
    ("constraints/*.ports.sdc", "Port budgets, derates, loads and drivers that both modes share. It sources "
     "/opt/signoff/sdc.tcl, the sign-off command's helper that sets each budget against the mean clock arrival of "
     "the port registers. It leaves out set_driving_cell when SDC_FOR_VIEWS is set in the environment."),
    ("upf/*.upf", "Power intent of the level."),
    ("reports/isolation_audit.txt", "Isolation audit of the routed top netlist: every slice output reaches its "
     "clamp before any other cell."),
    ("reports/isolation_nets.txt", "Every net from a slice into the top, with its clamp, the clamp's enable and the "
     "count of cells before the clamp."),
    ("reports/power_cycle.txt", "Summary of the power-cycle simulation on the routed netlists."),
    ("reports/bist.txt", "Summary of memory BIST on the final netlists, from sign-off's gate-level runs, with a "
     "check that sign-off read the same routed layout."),
    ("reports/view_checks.txt", "Checks of both levels' abstracts against their routed DEFs and of their timing "
     "views against one-corner timing of the routed layouts (within 5 ps), with the bad inputs that must fail."),
    ("reports/gds_*.txt", "Check of the GDS: top cell, and each slice and SRAM placed with its geometry."),
    ("reports/abstract_*.txt", "Check of the abstract: pins by edge and layer against the netlist's ports, supply "
     "pins and obstructions."),
    ("reports/upf_*.txt", "Check of the level's power intent on the netlist that the project's UPF check builds "
     "from the RTL, with the slice as its ports: supplies, domains, every slice instance in PD_SLICE, the isolation "
     "strategy and the power states."),
    ("inputs/*.md5", "Checksum of a layout file or sign-off report that the hand-off read. A step is made again only "
     "when one of its inputs' checksums changes."),
    ("logs/*", "Log of the layout tool's session that wrote the views named in its file name."),
    ("sims/power_cycle/netlist.log", "Log of the power-cycle simulation on the routed netlists."),
    ("sims/power_cycle/clamp_checks.svh", "Clamp outputs that the power-cycle simulation watches, listed from the "
     "routed top netlist."),
    ("sims/models/*", "Kit cell models that the power-cycle simulation reads."),
]


def describe(path, slices):
    for pattern, text in WHAT:
        if fnmatch.fnmatch(path, pattern):
            corner = next((name for name in CORNERS if f"_{name}." in path), "")
            return text.format(corner=corner, tag=CORNERS.get(corner, ""), slices=WORDS.get(slices, slices),
                               srams=8 * slices)
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off files with what they are and how they were made.")
    parser.add_argument("folder")
    parser.add_argument("--records", required=True, help="folder of the recorded commands")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-db", default="build/flow_top", help="folder of the top's final database")
    parser.add_argument("--slice-db", default="build/flow_slice", help="folder of the slice's final database")
    parser.add_argument("--target", default="handoff", help="make target that wrote the hand-off")
    parser.add_argument("--unit", help="unit other than the released one, for the title and a note on libraries")
    parser.add_argument("--slices", type=int, default=8, help="slices of the unit")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.folder, "source.txt"), encoding="utf-8") as handle:
        source = handle.read().splitlines()
    commit = source[0].split()[1]
    tree = source[1].split()[1]

    rows = []
    failures = []
    for root, folders, files in os.walk(arguments.folder):
        folders[:] = sorted(folder for folder in folders if os.path.join(root, folder) != arguments.records)
        for name in sorted(files):
            full = os.path.join(root, name)
            path = os.path.relpath(full, arguments.folder)
            if full == arguments.out:
                continue
            what = describe(path, arguments.slices)
            record = os.path.join(arguments.records, path.replace("/", "_") + ".cmd")
            if what is None:
                failures.append(f"{path}: no description")
                continue
            if not os.path.exists(record):
                failures.append(f"{path}: no record of the command that made it")
                continue
            with open(record, encoding="utf-8") as handle:
                command = handle.read().strip()
            print(f"manifest: {path}")
            rows.append((path, what, command, os.path.getsize(full), sha256(full)))

    if failures:
        for line in failures:
            print(f"manifest: FAIL {line}")
        return 1

    title = f"Tolosa-LMU {arguments.unit} hand-off manifest" if arguments.unit else "Tolosa-LMU hand-off manifest"
    lines = [title, "=" * len(title), ""]
    if arguments.unit:
        lines += [
            f"These are the views of the {arguments.unit}, which has {WORDS.get(arguments.slices, arguments.slices)} "
            "slices. Its cells keep the released unit's names, lmu_top and lmu_slice, with other pins, so never read "
            "these views into one library with the released unit's.",
            "",
        ]
    lines += [
        f"Every file below was made by ``make {arguments.target}`` from commit {commit}, with the working tree {tree}. "
        f"The views come from the final databases of both levels (``{arguments.top_db}/final.*`` and "
        f"``{arguments.slice_db}/final.*``). Sizes are in bytes.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 16 32 28 10 6 8",
        "",
        "   * - File",
        "     - What it is",
        "     - Command",
        "     - Commit",
        "     - Size",
        "     - SHA-256",
    ]
    for path, what, command, size, digest in rows:
        lines += [
            f"   * - ``{path}``",
            f"     - {what}",
            f"     - ``{command}``",
            f"     - {commit[:12]} ({tree} tree)",
            f"     - {size}",
            f"     - ``{digest}``",
        ]
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files from commit {commit} ({tree} tree) in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
