#!/usr/bin/env python3
"""Block abstract against its layout"""

import argparse
import re
import sys

SUPPLY_LAYERS = {"M8", "M9"}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE_UM = 0.001


def read_def_pins(path):
    """Return the die and each pin's direction, use and shapes in um."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"lef: FAIL {path} has no units, die area or pin section")
    scale = float(units.group(1))
    die = tuple(float(value) / scale for value in die.groups())

    pins = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not (name and direction):
            sys.exit(f"lef: FAIL unreadable pin in the layout: {entry[:80]}")
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                sys.exit(f"lef: FAIL pin {name.group(1)} is not placed")
            if place.group(3) != "N":
                sys.exit(f"lef: FAIL pin {name.group(1)} has orientation {place.group(3)}, which this check does not read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x + int(x1)) / scale, (y + int(y1)) / scale,
                               (x + int(x2)) / scale, (y + int(y2)) / scale))
        pins[name.group(1)] = {"direction": direction.group(1),
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return die, pins


def read_lef_macro(path):
    """Return the macro's name, size, pins and obstructions."""
    lines = open(path).read().splitlines()
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    pin_name = None
    layer = None
    in_obstruction = False
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro is not None:
                sys.exit(f"lef: FAIL {path} holds more than one macro")
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin_name = words[1]
            pin = pins.setdefault(pin_name, {"direction": None, "use": "SIGNAL", "shapes": []})
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1:
            in_obstruction = False
            layer = None
        elif words[0] == "END" and pin is not None and words[1] == pin_name:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.setdefault(layer, [])
        elif words[0] == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                sys.exit(f"lef: FAIL unreadable line {number} of {path}: {raw.strip()}")
            if layer is None:
                sys.exit(f"lef: FAIL line {number} of {path} has a rectangle without a layer")
            if in_obstruction:
                obstructions[layer].append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, *rect))
            else:
                sys.exit(f"lef: FAIL line {number} of {path} has a rectangle outside a pin or OBS")
    if macro is None or size is None:
        sys.exit(f"lef: FAIL {path} has no macro or no size")
    return macro, size, pins, obstructions


def edges(shape, die):
    """Name the die edges that a shape touches."""
    _, x1, y1, x2, y2 = shape
    touched = set()
    if abs(x1 - die[0]) < TOLERANCE_UM:
        touched.add("west")
    if abs(x2 - die[2]) < TOLERANCE_UM:
        touched.add("east")
    if abs(y1 - die[1]) < TOLERANCE_UM:
        touched.add("south")
    if abs(y2 - die[3]) < TOLERANCE_UM:
        touched.add("north")
    return touched


def same_shapes(first, second):
    key = lambda shapes: sorted((s[0], *(round(v, 3) for v in s[1:])) for s in shapes)
    return key(first) == key(second)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--top", default="isopod_rss")
    args = parser.parse_args()

    die, layout_pins = read_def_pins(args.def_file)
    macro, size, lef_pins, obstructions = read_lef_macro(args.lef)
    faults = []

    # Compare the name and size
    if macro != args.top:
        faults.append(f"macro is {macro}, not {args.top}")
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > TOLERANCE_UM or abs(size[1] - height) > TOLERANCE_UM:
        faults.append(f"size {size[0]} x {size[1]} um, the die is {width} x {height} um")

    # Compare the pins one by one
    missing = sorted(set(layout_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(layout_pins))
    for name in missing:
        faults.append(f"pin {name} of the layout is missing")
    for name in extra:
        faults.append(f"pin {name} is not in the layout")

    signal = supply = 0
    by_edge = {}
    for name in sorted(set(layout_pins) & set(lef_pins)):
        want, have = layout_pins[name], lef_pins[name]
        if want["direction"] != have["direction"]:
            faults.append(f"pin {name} is {have['direction']}, the layout has {want['direction']}")
        if want["use"] != have["use"]:
            faults.append(f"pin {name} is used as {have['use']}, the layout has {want['use']}")
        if not have["shapes"]:
            faults.append(f"pin {name} has no shape")
            continue
        if have["use"] in ("POWER", "GROUND"):
            supply += 1
            layers = {shape[0] for shape in have["shapes"]}
            if not layers <= SUPPLY_LAYERS:
                faults.append(f"supply pin {name} is on {', '.join(sorted(layers))}")
            if not SUPPLY_LAYERS <= layers:
                faults.append(f"supply pin {name} lacks {', '.join(sorted(SUPPLY_LAYERS - layers))}")
            continue
        signal += 1
        if not same_shapes(want["shapes"], have["shapes"]):
            faults.append(f"pin {name} has shapes {have['shapes']}, the layout has {want['shapes']}")
        layers = {shape[0] for shape in have["shapes"]}
        if layers & SUPPLY_LAYERS:
            faults.append(f"signal pin {name} is on the supply layers")
        touched = set().union(*(edges(shape, die) for shape in have["shapes"]))
        if not touched:
            faults.append(f"signal pin {name} is not on the die edge")
        for edge in touched:
            for layer in layers:
                by_edge[(edge, layer)] = by_edge.get((edge, layer), 0) + 1
    if supply == 0:
        faults.append("no supply pin")

    # Check the obstructions
    die_rect = tuple(round(value, 3) for value in die)
    for layer in BLOCKED_LAYERS:
        rects = obstructions.get(layer, [])
        if not any(tuple(round(value, 3) for value in rect) == die_rect for rect in rects):
            faults.append(f"no obstruction over the whole die on {layer}")
    for layer in sorted(set(obstructions) - set(BLOCKED_LAYERS)):
        faults.append(f"obstruction on {layer}, which the top routes over the block")

    print(f"lef: {macro}, {size[0]} x {size[1]} um, {signal} signal pins, {supply} supply pins")
    for (edge, layer), count in sorted(by_edge.items()):
        print(f"lef:   {count:5d} signal pins on the {edge} edge on {layer}")
    print(f"lef: obstructions on {', '.join(sorted(obstructions))}")
    for fault in faults[:40]:
        print(f"lef: FAULT {fault}")
    if faults:
        print(f"lef: FAIL {len(faults)} faults in {args.lef}")
        return 1
    print("lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
