#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py   Windows of the die that sign-off rule-deck runs drew
# ==============================================================================
"""List the 10 um windows that one or more rule-deck runs of sign-off checked,
read from each run's own window files (drc/windowN.gds), and count the
distinct ones.

Usage: drc_windows.py --columns 25 --rows 70 RUN_FOLDER ... [--list OUT.txt]

A window file holds the die's outline and the shapes near one window, cut to
that window with a margin. The window is the grid cell that holds the centre
of the cut shapes. A file with no cut shapes, or a run folder with no window
files, stops the count.
"""

import argparse
import glob
import os
import sys

import klayout.db as db


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    cut = db.DBox()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 2 * die.width() / columns and box.height() < 2 * die.height() / rows:
            cut += box
    if cut.empty():
        raise SystemExit(f"drc_windows: {path} holds no shapes cut to a window")
    return int(cut.center().x // (die.width() / columns)), int(cut.center().y // (die.height() / rows))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--list")
    args = parser.parse_args(argv)

    every = set()
    lines = []
    for run in args.runs:
        paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not paths:
            raise SystemExit(f"drc_windows: {run} has no drc/window*.gds")
        windows = {window_of(path, args.columns, args.rows) for path in paths}
        if len(windows) != len(paths):
            raise SystemExit(f"drc_windows: {run} has {len(paths)} window files for {len(windows)} windows")
        new = windows - every
        every |= windows
        lines += [f"{run} {column} {row}" for column, row in sorted(windows)]
        print(f"windows: {run}: {len(windows)}, {len(new)} not drawn by the runs before it")
    print(f"windows: {len(every)} distinct of {args.columns * args.rows} in {len(args.runs)} runs")
    if args.list:
        with open(args.list, "w") as file:
            file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
