#!/usr/bin/env python3
"""Splice the version ECO's routed nets into the patched DEF"""

import argparse
import collections
import re
import sys


def net_entries(path):
    """The NETS section's entries by net name, each as its list of lines"""
    entries = collections.OrderedDict()
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                raise SystemExit(f"splice: unread line in {path}: {line.strip()}")
            current = match.group(1)
            entries[current] = []
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return lines, start, end, entries


def pins(entry):
    """The pins of an entry, up to its first option"""
    text = " ".join(line.strip() for line in entry)
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def shapes(entry):
    """The wiring of an entry as counted shapes, each with the layers it touches"""
    text = " ".join(line.strip() for line in entry).rstrip(";")
    found = collections.Counter()
    routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    for part in routed[1:]:
        part = re.split(r"\s\+\s", part)[0]
        for statement in re.split(r"\sNEW\s", " " + part):
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            points = []
            rect = None
            via = None
            index = 1
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    points.append(words[index + 1:close])
                    index = close + 1
                elif words[index] == "RECT":
                    close = words.index(")", index)
                    rect = tuple(words[index + 2:close])
                    index = close + 1
                elif words[index] in ("MASK", "TAPER", "STYLE", "VIRTUAL"):
                    index += 2 if words[index] != "TAPER" else 1
                else:
                    via = words[index]
                    index += 1
            last = None
            coordinates = []
            for point in points:
                x = point[0] if point[0] != "*" else last[0]
                y = point[1] if point[1] != "*" else last[1]
                last = (x, y)
                coordinates.append(last)
            for first, second in zip(coordinates, coordinates[1:]):
                found[("segment", layer, first, second)] += 1
            if rect:
                found[("rect", layer, coordinates[0], rect)] += 1
            if via:
                found[("via", via, coordinates[-1])] += 1
    return found


def add_wires(entry, branch):
    """An entry with the ROUTED wiring of another entry added as NEW statements"""
    wiring = []
    inside = False
    for line in branch:
        text = line.rstrip("\n")
        if "+ ROUTED" in text:
            inside = True
            text = text.replace("+ ROUTED", "NEW", 1)
        elif inside and re.match(r"\s*\+", text):
            inside = False
        if inside:
            done = text.rstrip().endswith(";")
            text = text.rstrip().rstrip(";").rstrip()
            if text.strip():
                wiring.append(text + "\n")
            if done:
                inside = False
    if not wiring:
        raise SystemExit("splice: a branch has no wiring")
    if not any("+ ROUTED" in line for line in entry):
        raise SystemExit("splice: a branch net has no wires of its own")
    last = entry[-1].rstrip()
    if not last.endswith(";"):
        raise SystemExit(f"splice: unread end of entry: {last}")
    head = last[:-1].rstrip()
    body = entry[:-1] + ([head + "\n"] if head.strip() else [])
    return body + wiring + [" ;\n"]


def layers_of(shape, vias):
    if shape[0] == "via":
        return vias.get(shape[1], {shape[1]})
    return {shape[1]}


def via_layers(path):
    """Layers of each via in the DEF's VIAS section and the kit's usual names"""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name in re.findall(r"\bVIA(\d)(\d)\b", text):
        low, high = name
        names[f"VIA{low}{high}"] = {f"M{low}", f"V{low}", f"M{high}"}
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF that the ECO started from")
    parser.add_argument("patched", help="DEF with the new connections and the patch's wires removed")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="file with one of the patch's nets a line")
    parser.add_argument("output")
    parser.add_argument("--report", help="file for the table of layers by net")
    args = parser.parse_args()

    eco_nets = []
    branches = {}
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            eco_nets.append(words[0])
            if len(words) > 2 and words[2] == "branch":
                branches[words[0]] = sorted(tuple(end.rsplit("/", 1)) for end in words[3:])
    _, _, _, start = net_entries(args.start)
    lines, begin, end, patched = net_entries(args.patched)
    _, _, _, routed = net_entries(args.routed)

    # Take each patch net's wiring from the routing session, and add a
    # branch net's new wires to those that it kept
    for name in eco_nets:
        if name not in patched or name not in routed:
            raise SystemExit(f"splice: net {name} is missing from a DEF")
        if not any("ROUTED" in line for line in routed[name]):
            raise SystemExit(f"splice: net {name} was not routed")
        if name in branches:
            if [(inst.replace("\\", ""), pin) for inst, pin in pins(routed[name])] != branches[name]:
                raise SystemExit(f"splice: branch of {name} has other pins in the routing session")
            if start.get(name) is None or shapes(start[name]) != shapes(patched[name]):
                raise SystemExit(f"splice: net {name} lost wires before its branch was routed")
            patched[name] = add_wires(patched[name], routed[name])
            continue
        if pins(patched[name]) != pins(routed[name]):
            raise SystemExit(f"splice: net {name} has other pins in the routing session")
        patched[name] = routed[name]

    with open(args.output, "w") as handle:
        handle.writelines(lines[:begin + 1])
        for entry in patched.values():
            handle.writelines(entry)
        handle.writelines(lines[end:])

    # Compare every net's wiring with the start
    vias = via_layers(args.start)
    rows = []
    changed_layers = set()
    others = []
    for name, entry in patched.items():
        if name in start and start[name] == entry:
            if name in eco_nets:
                rows.append((name, len(pins(entry)), "-", "-", "same"))
            continue
        before = shapes(start[name]) if name in start else collections.Counter()
        after = shapes(entry)
        if before == after:
            if name in eco_nets:
                rows.append((name, len(pins(entry)), "-", "-", "same"))
            continue
        if name not in eco_nets:
            others.append(name)
            continue
        removed = before - after
        added = after - before
        touched = set()
        for shape in list(removed) + list(added):
            touched |= layers_of(shape, vias)
        changed_layers |= touched
        old_layers = set()
        for shape in before:
            old_layers |= layers_of(shape, vias)
        new_layers = set()
        for shape in after:
            new_layers |= layers_of(shape, vias)
        rows.append((name, len(pins(entry)), " ".join(sorted(old_layers)) or "none",
                     " ".join(sorted(new_layers)), " ".join(sorted(touched))))

    report = [f"{'net':40s} {'pins':>4s}  {'layers before':24s} {'layers after':24s} changed"]
    for name, count, old, new, touched in rows:
        report.append(f"{name:40s} {count:4d}  {old:24s} {new:24s} {touched}")
    report.append(f"nets rerouted: {sum(1 for row in rows if row[4] != 'same')} of {len(eco_nets)}")
    report.append(f"layers changed: {' '.join(sorted(changed_layers)) or 'none'}")
    report.append(f"other nets with changed wiring: {len(others)}")
    print("\n".join(report))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    if others:
        print(f"splice: wiring of nets outside the patch changed: {' '.join(others[:10])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
