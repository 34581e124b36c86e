#!/usr/bin/env python3
"""DRC window coverage over sign-off runs."""

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def read_windows(run):
    windows = set()
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    for path in clips:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()

        # The clip keeps whole shapes that cross the window, so long wires and
        # straps reach past it; the middle of the layers' extents finds it
        middles = [top.dbbox_per_layer(layer).center() for layer in layout.layer_indexes()
                   if not top.dbbox_per_layer(layer).empty() and top.dbbox_per_layer(layer) != die]
        if not middles:
            raise SystemExit(f"drc coverage: FAIL empty window {path}")
        x = sorted(point.x for point in middles)[len(middles) // 2]
        y = sorted(point.y for point in middles)[len(middles) // 2]
        windows.add((int(math.floor(x / WINDOW_UM)), int(math.floor(y / WINDOW_UM))))
    return windows, len(clips)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()
    total = math.ceil(arguments.die[0] / WINDOW_UM) * math.ceil(arguments.die[1] / WINDOW_UM)

    union = set()
    print(f"{'run':28s} {'verdict':8s} {'windows':>8s} {'new':>5s} {'markers':>8s} {'stock':>8s}")
    for run in arguments.runs:
        report = json.load(open(os.path.join(run, "report.json")))
        check = report["checks"].get("drc")
        if check is None:
            raise SystemExit(f"drc coverage: FAIL no drc check in {run}")
        figures = check["figures"]
        windows, clips = read_windows(run)
        if clips == 0:
            raise SystemExit(f"drc coverage: FAIL no windows in {run}")
        new = len(windows - union)
        union |= windows
        print(f"{os.path.basename(os.path.normpath(run)):28s} {check['status']:8s} {len(windows):8d} {new:5d} "
              f"{figures['drc_violations']['value']:8d} {figures['drc_stock_markers']['value']:8d}")
    print(f"covered {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    sys.exit(main())
