#!/usr/bin/env python3
# DRC windows of sign-off runs

import argparse
import glob
import os
import sys

import klayout.db as db


# Name a window by the shapes of its clip, so that the same window drawn by two
# runs counts once. Its place is not written anywhere, and a window over a
# partly empty area cannot be placed from its shapes alone.
def signature(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"drc_windows: {path} has no top cell")
    parts = []
    for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        count = top.shapes(layer).size()
        if count:
            parts.append((str(layout.get_info(layer)), count, str(top.dbbox_per_layer(layer))))
    if not parts:
        sys.exit(f"drc_windows: {path} holds no shapes")
    return tuple(parts)


def windows(name, folder):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"drc_windows: {name}: no window layouts in {folder}")
    found = {signature(path) for path in paths}
    if len(found) != len(paths):
        sys.exit(f"drc_windows: {name}: {len(paths)} window layouts give only {len(found)} distinct windows")
    return found


def main():
    parser = argparse.ArgumentParser(description="Counts the DRC windows that sign-off runs drew, alone and together.")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, a sign-off run's drc folder")
    parser.add_argument("--die-windows", type=int, required=True, help="windows of the die, as sign-off counts them")
    arguments = parser.parse_args()

    union = set()
    for run in arguments.runs:
        name, folder = run.split("=", 1)
        found = windows(name, folder)
        print(f"drc_windows: {name}: {len(found)} windows, {len(found - union)} not drawn by the runs before it",
              flush=True)
        union |= found
    share = 100.0 * len(union) / arguments.die_windows
    print(f"drc_windows: together {len(union)} of {arguments.die_windows} windows ({share:.1f}%)")


if __name__ == "__main__":
    main()
