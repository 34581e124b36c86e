#!/usr/bin/env python3
"""DRC window coverage over sign-off runs."""

import argparse
import glob
import json
import math
import os
import sys
from multiprocessing import Pool

import klayout.db as db

WINDOW_UM = 10.0
SHRINK_UM = 0.005
SEARCH = 2
MATCH_LAYERS = [100, 19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90]
CLASSES = ["logic cells", "fill and taps only", "routing only", "macro only", "empty"]
MAP_LETTERS = {"logic cells": "c", "fill and taps only": "f", "routing only": "r", "macro only": "m", "empty": "e"}

layout = None


def window_grid(die):
    columns = math.ceil(die[0] / WINDOW_UM)
    rows = math.ceil(die[1] / WINDOW_UM)
    return columns, rows, die[0] / columns, die[1] / rows


def window_box(window, grid):
    column, row = window
    pitch_x, pitch_y = grid[2], grid[3]
    return db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)


def open_layout(path):
    global layout
    layout = db.Layout()
    layout.read(path)


def locate(job):
    path, grid = job
    clip = db.Layout()
    clip.read(path)
    top = clip.top_cell()
    die = top.dbbox()

    # First guess from the middle of the layers' extents
    middles = [top.dbbox_per_layer(index).center() for index in clip.layer_indexes()
               if not top.dbbox_per_layer(index).empty() and top.dbbox_per_layer(index) != die]
    if not middles:
        return path, []
    guess_x = sorted(point.x for point in middles)[len(middles) // 2]
    guess_y = sorted(point.y for point in middles)[len(middles) // 2]
    guess = (int(guess_x // grid[2]), int(guess_y // grid[3]))

    regions = {}
    for number in MATCH_LAYERS:
        index = clip.find_layer(number, 0)
        regions[number] = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        regions[number].merged_semantics = False

    # A clip keeps every shape that touches its window whole, and stray cells
    # beyond it, so its extents miss the window by up to half a window. The
    # window is found instead as the one whose own shapes all lie in the clip.
    whole = layout.top_cell()
    matches = []
    for column in range(guess[0] - SEARCH, guess[0] + SEARCH + 1):
        for row in range(guess[1] - SEARCH, guess[1] + SEARCH + 1):
            if not (0 <= column < grid[0] and 0 <= row < grid[1]):
                continue
            box = window_box((column, row), grid).enlarged(-SHRINK_UM, -SHRINK_UM)
            found = 0
            for number in MATCH_LAYERS:
                index = layout.find_layer(number, 0)
                if index is None:
                    continue
                shapes = db.Region(whole.begin_shapes_rec_touching(index, box))
                shapes.merged_semantics = False
                if not shapes.not_inside(regions[number]).is_empty():
                    break
                found += shapes.count()
            else:
                if found:
                    matches.append((column, row))
    return path, matches


def clip_number(path):
    return int(os.path.basename(path)[len("window"):-len(".gds")])


def read_windows(runs, grid, layout_path, jobs):
    clips = {run: sorted(glob.glob(os.path.join(run, "drc", "window*.gds")), key=clip_number) for run in runs}
    work = [(path, grid) for run in runs for path in clips[run]]
    print(f"drc coverage: locating {len(work)} clips on {layout_path} with {jobs} jobs", flush=True)
    with Pool(jobs, initializer=open_layout, initargs=(layout_path,)) as pool:
        located = dict(pool.map(locate, work, chunksize=4))

    windows = {}
    for run in runs:
        windows[run] = []
        for path in clips[run]:
            matches = located[path]
            if len(matches) != 1:
                raise SystemExit(f"drc coverage: FAIL {path} matches {len(matches)} windows {matches}")
            if matches[0] in windows[run]:
                raise SystemExit(f"drc coverage: FAIL two clips of {run} on window {matches[0]}")
            windows[run].append(matches[0])
    return windows, clips


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def span(low, high, pitch, count):
    first = int(low // pitch)
    last = math.ceil(high / pitch) - 1 if high > low else first
    return range(max(first, 0), min(last, count - 1) + 1)


def mark(box, grid, into):
    for column in span(box[0], box[2], grid[2], grid[0]):
        for row in span(box[1], box[3], grid[3], grid[1]):
            into.add((column, row))


def route_boxes(words, scale, special):
    half = int(words[1]) / 2 if special and len(words) > 1 and words[1].isdigit() else 0
    last = None
    rectangle = False
    position = 1
    while position < len(words):
        word = words[position]
        position += 1
        if word == "RECT":
            rectangle = True
        if word != "(":
            continue
        end = words.index(")", position)
        values = words[position:end]
        position = end + 1
        if rectangle:
            x0, y0, x1, y1 = (int(value) for value in values)
            yield ((last[0] + x0) / scale, (last[1] + y0) / scale, (last[0] + x1) / scale, (last[1] + y1) / scale)
            rectangle = False
            continue
        point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
        start = last or point
        yield ((min(start[0], point[0]) - half) / scale, (min(start[1], point[1]) - half) / scale,
               (max(start[0], point[0]) + half) / scale, (max(start[1], point[1]) + half) / scale)
        last = point


def classify(def_path, masters, grid, die):
    scale = 1000.0
    cells = {"logic": set(), "filler": set()}
    segments = {}
    supply = set()
    macros = []
    section = None
    statement = ""
    print(f"drc coverage: reading {def_path}", flush=True)
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            found = (float(words[6]) / scale, float(words[7]) / scale)
            if any(abs(a - b) > 1e-3 for a, b in zip(found, die)):
                raise SystemExit(f"drc coverage: FAIL die {found} of {def_path} is not --die {die}")
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if "PLACED" not in parts and "FIXED" not in parts:
                continue
            at = parts.index("PLACED") if "PLACED" in parts else parts.index("FIXED")
            master = masters.get(parts[2])
            if master is None:
                raise SystemExit(f"drc coverage: FAIL no LEF for {parts[2]}")
            width, height = master["size"]
            if parts[at + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(parts[at + 2]) / scale, int(parts[at + 3]) / scale
            box = (x, y, x + width, y + height)
            kind = master["class"] or ""
            if kind.startswith("BLOCK"):
                macros.append(box)
            elif kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
                mark(box, grid, cells["filler"])
            else:
                mark(box, grid, cells["logic"])
        elif section in ("NETS", "SPECIALNETS"):
            starts = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
            if not starts:
                continue
            touched = set()
            for box in route_boxes(words[starts[-1] + 1:], scale, section == "SPECIALNETS"):
                mark(box, grid, touched)
            if section == "SPECIALNETS":
                supply |= touched
                continue
            for window in touched:
                segments[window] = segments.get(window, 0) + 1

    classes = {}
    for column in range(grid[0]):
        for row in range(grid[1]):
            window = (column, row)
            box = window_box(window, grid)
            if any(box.left >= m[0] - 1e-6 and box.bottom >= m[1] - 1e-6 and
                   box.right <= m[2] + 1e-6 and box.top <= m[3] + 1e-6 for m in macros):
                classes[window] = "macro only"
            elif window in cells["logic"]:
                classes[window] = "logic cells"
            elif window in cells["filler"]:
                classes[window] = "fill and taps only"
            elif window in segments or window in supply:
                classes[window] = "routing only"
            else:
                classes[window] = "empty"
    return classes, segments, len(macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--gds", required=True, help="the layout's GDS that the runs judged")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, to class the windows")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--map", action="store_true", help="print the die's windows, top row first")
    parser.add_argument("--list", help="write each window's class and judging runs to this file")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    grid = window_grid(arguments.die)
    total = grid[0] * grid[1]

    reports = {}
    for run in arguments.runs:
        path = os.path.join(run, "report.json")
        if not os.path.isfile(path):
            raise SystemExit(f"drc coverage: FAIL no report.json in {run}")
        check = json.load(open(path))["checks"].get("drc")
        if check is None:
            raise SystemExit(f"drc coverage: FAIL no drc check in {run}")
        if not glob.glob(os.path.join(run, "drc", "window*.gds")):
            raise SystemExit(f"drc coverage: FAIL no windows in {run}")
        reports[run] = check
    if not os.path.isfile(arguments.gds):
        raise SystemExit(f"drc coverage: FAIL no layout {arguments.gds}")

    print(f"drc coverage: {grid[0]} x {grid[1]} windows of {grid[2]:.3f} x {grid[3]:.3f} um", flush=True)
    windows, clips = read_windows(arguments.runs, grid, arguments.gds, arguments.jobs)

    # Windows per run
    union = set()
    judged = {}
    print(f"{'run':28s} {'verdict':8s} {'clips':>6s} {'windows':>8s} {'new':>5s} {'markers':>8s} {'stock':>8s}")
    for run in arguments.runs:
        name = os.path.basename(os.path.normpath(run))
        figures = reports[run]["figures"]
        new = len(set(windows[run]) - union)
        union |= set(windows[run])
        for window in windows[run]:
            judged.setdefault(window, []).append(name)
        print(f"{name:28s} {reports[run]['status']:8s} {len(clips[run]):6d} {len(windows[run]):8d} {new:5d} "
              f"{figures['drc_violations']['value']:8d} {figures['drc_stock_markers']['value']:8d}")
    print(f"covered {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    if not arguments.def_path:
        return 0

    # Windows per class
    masters = read_lef(arguments.lef)
    classes, segments, macros = classify(arguments.def_path, masters, grid, arguments.die)
    print(f"{macros} macros")
    print(f"{'class':20s} {'windows':>8s} {'judged':>8s} {'not judged':>11s}")
    for name in CLASSES:
        members = [window for window, kind in classes.items() if kind == name]
        seen = sum(1 for window in members if window in union)
        print(f"{name:20s} {len(members):8d} {seen:8d} {len(members) - seen:11d}")
    print(f"{'all':20s} {total:8d} {len(union):8d} {total - len(union):11d}")

    # Windows by signal wiring
    ranked = sorted(classes, key=lambda window: -segments.get(window, 0))
    print(f"{'rank by wiring':16s} {'segments':>13s} {'windows':>8s} {'judged':>7s} {'draws':>6s}")
    for first, last in ((0, 150), (150, 300), (300, 450), (450, 600), (600, total)):
        members = ranked[first:last]
        if not members:
            continue
        counts = [segments.get(window, 0) for window in members]
        draws = sum(len(judged.get(window, [])) for window in members) / len(members)
        print(f"{first + 1:5d} to {last:5d}   {counts[0]:6d}-{counts[-1]:<6d} {len(members):8d} "
              f"{sum(1 for window in members if window in union):7d} {draws:6.2f}")
    for run in arguments.runs:
        order = [segments.get(window, 0) for window in windows[run]]
        pairs = len(order) * (len(order) - 1) // 2
        swapped = sum(1 for i in range(len(order)) for j in range(i + 1, len(order)) if order[i] < order[j])
        print(f"{os.path.basename(os.path.normpath(run))}: clips out of wiring order in {swapped} of {pairs} pairs "
              f"({100.0 * swapped / pairs:.1f}%)")

    if arguments.map:
        print("map: c logic cells, f fill and taps, r routing, m macro, e empty, capital if judged")
        for row in reversed(range(grid[1])):
            letters = [MAP_LETTERS[classes[(column, row)]] for column in range(grid[0])]
            print(f"{row:3d} " + "".join(letter.upper() if (column, row) in union else letter
                                         for column, letter in enumerate(letters)))

    if arguments.list:
        with open(arguments.list, "w") as out:
            out.write("column\trow\tx0\ty0\tx1\ty1\tclass\tsegments\truns\n")
            for window in sorted(classes):
                box = window_box(window, grid)
                out.write(f"{window[0]}\t{window[1]}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t"
                          f"{box.top:.3f}\t{classes[window]}\t{segments.get(window, 0)}\t"
                          f"{','.join(judged.get(window, [])) or '-'}\n")
        print(f"drc coverage: wrote {arguments.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
