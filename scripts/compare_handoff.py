#!/usr/bin/env python3
"""Compare the hand-off views of two revisions"""

import argparse
import difflib
import glob
import hashlib
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef import read_lef_macro

TOP = "isopod_rss"
VIEWS = ["revision", "lef", "netlist", "gds", "spef", "liberty", "sdc", "clock", "integration"]
CORNERS = ["SS", "FF", "TT"]
LISTED = 12
NETS_LISTED = 60


class Report:
    def __init__(self):
        self.lines = []
        self.faults = []

    def say(self, text=""):
        self.lines.append(text)
        print(text, flush=True)

    def fault(self, text):
        self.faults.append(text)
        self.say(f"  FAULT {text}")

    def fault_list(self, texts, limit=LISTED):
        for text in texts[:limit]:
            self.fault(text)
        if len(texts) > limit:
            self.faults.extend(texts[limit:])
            self.say(f"  FAULT and {len(texts) - limit} more of the kind above")


def progress(text):
    print(f"compare: {text}", flush=True)


def view_file(report, folder, relative):
    path = Path(folder) / relative
    if not path.is_file() or path.stat().st_size == 0:
        report.fault(f"no view {relative} in {folder}")
        return None
    return path


def same_file(first, second):
    if first.stat().st_size != second.stat().st_size:
        return False
    return file_hash(first) == file_hash(second)


_hashes = {}


def file_hash(path):
    if path not in _hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        _hashes[path] = digest.hexdigest()
    return _hashes[path]


def listed(items, limit=LISTED):
    items = list(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


# Abstract

def lef_header(path):
    text = Path(path).read_text()
    fields = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", text, re.M)
        fields[key] = found.group(1).strip() if found else None
    return fields


def compare_lef(report, first, second):
    report.say("LEF")
    paths = [view_file(report, folder, f"lef/{TOP}.lef") for folder in (first, second)]
    if None in paths:
        return
    progress("reading the abstracts")
    macro_a, size_a, pins_a, obstructions_a = read_lef_macro(str(paths[0]))
    macro_b, size_b, pins_b, obstructions_b = read_lef_macro(str(paths[1]))
    header_a, header_b = lef_header(paths[0]), lef_header(paths[1])

    # Compare name and outline
    if macro_a != macro_b:
        report.fault(f"macro {macro_a} became {macro_b}")
    if size_a != size_b:
        report.fault(f"outline {size_a[0]} x {size_a[1]} um became {size_b[0]} x {size_b[1]} um")
    for key in header_a:
        if header_a[key] != header_b[key]:
            report.fault(f"{key} {header_a[key]} became {header_b[key]}")
    if size_a == size_b and header_a == header_b:
        report.say(f"  outline: equal, {size_a[0]} x {size_a[1]} um, origin {header_a['ORIGIN'] or '0 0'}")

    # Compare pins by name, direction, use and shapes
    shapes = lambda pin: sorted((shape[0], *(round(value, 4) for value in shape[1:])) for shape in pin["shapes"])
    report.fault_list([f"pin {name} is missing" for name in sorted(set(pins_a) - set(pins_b))])
    report.fault_list([f"pin {name} is new" for name in sorted(set(pins_b) - set(pins_a))])
    changed = []
    for name in sorted(set(pins_a) & set(pins_b)):
        pin_a, pin_b = pins_a[name], pins_b[name]
        for key in ("direction", "use"):
            if pin_a[key] != pin_b[key]:
                changed.append(f"pin {name} {key} {pin_a[key]} became {pin_b[key]}")
        if shapes(pin_a) != shapes(pin_b):
            before, after = shapes(pin_a), shapes(pin_b)
            changed.append(f"pin {name} moved: {before[0] if len(before) == 1 else before} became "
                           f"{after[0] if len(after) == 1 else after}" if len(before) + len(after) <= 4 else
                           f"pin {name} has other shapes, {len(set(before) ^ set(after))} of them differ")
    report.fault_list(changed)
    if pins_a.keys() == pins_b.keys() and not changed:
        layers = Counter(shape[0] for pin in pins_a.values() for shape in pin["shapes"])
        report.say(f"  pins: equal, {len(pins_a)} pins with {sum(layers.values())} shapes on "
                   + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Compare obstructions layer by layer
    layers = sorted(set(obstructions_a) | set(obstructions_b))
    differing = [layer for layer in layers
                 if sorted(obstructions_a.get(layer, [])) != sorted(obstructions_b.get(layer, []))]
    if differing:
        for layer in differing:
            report.say(f"  obstructions on {layer}: {len(obstructions_a.get(layer, []))} rectangles"
                       f" became {len(obstructions_b.get(layer, []))}, not the same")
    else:
        report.say(f"  obstructions: equal on {', '.join(layers)}")


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[(){}.,;=:]")


def read_netlist(path):
    """Return each instance's cell and each net's connections."""
    text = Path(path).read_text()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"compare: FAIL no module in {path}")
    tokens = TOKEN.findall(body.group(1))
    cells = {}
    nets = defaultdict(set)
    index = 0
    total = len(tokens)

    def name_at(position):
        name = tokens[position]
        if name.startswith("\\"):
            name = name[1:]
        if position + 1 < total and tokens[position + 1].startswith("["):
            return name + tokens[position + 1], position + 2
        return name, position + 1

    def names_between(position, stop):
        names = []
        while position < stop:
            if tokens[position] in "{},":
                position += 1
                continue
            name, position = name_at(position)
            names.append(name)
        return names

    def expression(position):
        """Read a net, a constant or a concatenation up to the closing bracket."""
        stop = tokens.index(")", position)
        return names_between(position, stop), stop + 1

    while index < total:
        word = tokens[index]
        if word in ("input", "output", "inout", "wire", "assign"):
            end = tokens.index(";", index)
            if word == "assign":
                equals = tokens.index("=", index)
                left, right = names_between(index + 1, equals), names_between(equals + 1, end)
                statement = f"assign {' '.join(left)} = {' '.join(right)}"
                for name in left + right:
                    nets[name].add(statement)
            index = end + 1
            continue
        cell = word
        instance, index = name_at(index + 1)
        if tokens[index] != "(":
            sys.exit(f"compare: FAIL unreadable netlist near {cell} {instance} in {path}")
        index += 1
        cells[instance] = cell
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            pin = tokens[index + 1]
            bits, index = expression(index + 3)
            for position, net in enumerate(bits):
                label = f"{instance}/{pin}" + (f"[{len(bits) - 1 - position}]" if len(bits) > 1 else "")
                nets[net].add(label)
        index = tokens.index(";", index) + 1
    return cells, nets


def compare_netlist(report, first, second):
    report.say("Netlist")
    paths = [view_file(report, folder, f"netlist/{TOP}.v") for folder in (first, second)]
    if None in paths:
        return set()
    progress("reading the netlists")
    cells_a, nets_a = read_netlist(paths[0])
    cells_b, nets_b = read_netlist(paths[1])

    # Hold the instance set, names and cells
    missing = sorted(set(cells_a) - set(cells_b))
    added = sorted(set(cells_b) - set(cells_a))
    recast = sorted(name for name in set(cells_a) & set(cells_b) if cells_a[name] != cells_b[name])
    if missing:
        report.fault(f"{len(missing)} instances removed: {listed(missing)}")
    if added:
        report.fault(f"{len(added)} instances added: {listed(added)}")
    report.fault_list([f"instance {name} changed from {cells_a[name]} to {cells_b[name]}" for name in recast])
    if not (missing or added or recast):
        report.say(f"  instances: equal, {len(cells_a)} instances with the same cells")

    # List the nets whose connections differ
    changed = sorted(net for net in set(nets_a) | set(nets_b) if nets_a.get(net) != nets_b.get(net))
    report.say(f"  nets: {len(changed)} of {len(set(nets_a) | set(nets_b))} have other connections")
    for net in changed[:NETS_LISTED]:
        lost = sorted(nets_a.get(net, set()) - nets_b.get(net, set()))
        gained = sorted(nets_b.get(net, set()) - nets_a.get(net, set()))
        state = " (new net)" if net not in nets_a else " (net gone)" if net not in nets_b else ""
        report.say(f"    {net}{state}: " + "; ".join(
            part for part in (f"- {listed(lost, 4)}" if lost else "", f"+ {listed(gained, 4)}" if gained else "")
            if part))
    if len(changed) > NETS_LISTED:
        report.say(f"    and {len(changed) - NETS_LISTED} more")
    return set(changed)


# GDS

def kit_layer_names():
    """Name each GDS layer number after the kit's KLayout technology."""
    technology = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyt"
    names = {}
    if technology.is_file():
        for name, layer, _ in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read_text()):
            names.setdefault(int(layer), name.split(".")[0])
    if not names:
        sys.exit(f"compare: FAIL no layer names in {technology}")
    return names


def compare_gds(report, first, second, held):
    report.say("GDS")
    paths = [view_file(report, folder, f"gds/{TOP}.gds") for folder in (first, second)]
    if None in paths:
        return
    if same_file(*paths):
        report.say("  equal, byte for byte")
        return
    import klayout.db as db

    progress("reading the GDS files")
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    tops = [layout.top_cells() for layout in layouts]
    if any(len(cells) != 1 for cells in tops):
        report.fault("a GDS has more than one top cell")
        return
    top_a, top_b = tops[0][0], tops[1][0]
    if top_a.name != top_b.name:
        report.fault(f"top cell {top_a.name} became {top_b.name}")
    names = kit_layer_names()
    label = lambda key: f"{names.get(key[0], '?')} {key[0]}/{key[1]}"
    # Removed and added shapes by layer, of the top cell and inside changed instances
    tally = defaultdict(lambda: [0, 0, 0, 0])

    # Compare the top cell's own shapes layer by layer
    progress("comparing the top cells' shapes")
    keys = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.setdefault((info.layer, info.datatype), [None, None])[side] = index
    for key in sorted(keys):
        index_a, index_b = keys[key]
        shapes_a = Counter(shape.to_s() for shape in top_a.shapes(index_a).each()) if index_a is not None else Counter()
        shapes_b = Counter(shape.to_s() for shape in top_b.shapes(index_b).each()) if index_b is not None else Counter()
        removed, added = sum((shapes_a - shapes_b).values()), sum((shapes_b - shapes_a).values())
        tally[key][0] += removed
        tally[key][1] += added

    # Compare child instances by cell, placement and array
    progress("comparing the child instances")
    places = []
    for layout, top in ((layouts[0], top_a), (layouts[1], top_b)):
        cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        placed = Counter()
        for instance in top.each_inst():
            trans = instance.trans
            array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb) \
                if instance.is_regular_array() else None
            placed[(cell_names[instance.cell_index], trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror(),
                    array)] += 1
        places.append(placed)
    removed_places, added_places = places[0] - places[1], places[1] - places[0]
    by_cell = defaultdict(lambda: [0, 0])
    for place, count in removed_places.items():
        by_cell[place[0]][0] += count
    for place, count in added_places.items():
        by_cell[place[0]][1] += count

    # Attribute each changed instance's shapes to their layers
    def cell_layers(layout, name):
        cell = layout.cell(name)
        counts = Counter()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = sum(1 for _ in cell.begin_shapes_rec(index).each())
            if shapes:
                counts[(info.layer, info.datatype)] = shapes
        return counts

    non_vias = []
    for name, (removed, added) in sorted(by_cell.items()):
        source = layouts[0] if removed else layouts[1]
        layers = cell_layers(source, name)
        for key, shapes in layers.items():
            tally[key][2] += removed * shapes
            tally[key][3] += added * shapes
        kind = "via" if name.upper().startswith("VIA") else "cell"
        if kind == "cell":
            non_vias.append(name)
        report.say(f"  instances of {kind} {name}: -{removed} +{added}, on "
                   + ", ".join(label(key) for key in sorted(layers)))
    for name in non_vias:
        report.fault(f"GDS instances of cell {name} differ")
    if not by_cell:
        report.say(f"  child instances: equal, {sum(places[0].values())}")

    # Compare the child cells' own contents
    progress("comparing the child cells")
    children_a = {cell.name for cell in layouts[0].each_cell() if cell.cell_index() != top_a.cell_index()}
    children_b = {cell.name for cell in layouts[1].each_cell() if cell.cell_index() != top_b.cell_index()}
    for name in sorted(children_a ^ children_b):
        report.say(f"  cell {name} only in {'1' if name in children_a else '2'}")
    redrawn = []
    for name in sorted(children_a & children_b):
        cell_a, cell_b = layouts[0].cell(name), layouts[1].cell(name)
        content = []
        for layout, cell in ((layouts[0], cell_a), (layouts[1], cell_b)):
            shapes = Counter()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                for shape in cell.shapes(index).each():
                    shapes[(info.layer, info.datatype, shape.to_s())] += 1
            content.append(shapes)
        if content[0] != content[1]:
            redrawn.append(name)
            for key, count in (content[0] - content[1]).items():
                tally[key[:2]][0] += count
            for key, count in (content[1] - content[0]).items():
                tally[key[:2]][1] += count
    if redrawn:
        report.say(f"  cells drawn differently: {listed(redrawn)}")

    # Sum up by layer and hold the layers that must not change
    changed = [key for key in sorted(tally) if any(tally[key])]
    report.say("  layer            top cell -/+     in instances -/+")
    for key in changed:
        counts = tally[key]
        report.say(f"  {label(key):14s} {counts[0]:8d} {counts[1]:6d}   {counts[2]:10d} {counts[3]:6d}")
    if not changed:
        report.say("  no layer differs")
    broken = [key for key in changed if names.get(key[0]) in held]
    for key in broken:
        report.fault(f"held layer {label(key)} differs")
    unchanged = sorted({names.get(key[0]) for key in keys} - {names.get(key[0]) for key in changed} - {None})
    report.say(f"  layers equal: {', '.join(unchanged)}")
    if held:
        report.say(f"  held layers ({', '.join(sorted(held))}): {'differ' if broken else 'equal'}")


# Parasitics

REFERENCE = re.compile(rb"\*(\d+)")


def read_spef(path):
    """Return each net's total capacitance and a digest of each of its sections."""
    names = {}
    nets = {}
    with open(path, "rb") as handle:
        data = handle.read()
    start = data.find(b"*NAME_MAP")
    end = data.find(b"*D_NET")
    if end < 0:
        sys.exit(f"compare: FAIL no nets in {path}")
    if start >= 0:
        for line in data[start:end].splitlines()[1:]:
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0].startswith(b"*"):
                names[parts[0][1:]] = parts[1].strip()
    resolve = lambda match: names.get(match.group(1), match.group(0))
    for block in data[end:].split(b"*D_NET ")[1:]:
        header, _, rest = block.partition(b"\n")
        net, capacitance = header.split()[:2]
        net = re.sub(r"\\(.)", r"\1", REFERENCE.sub(resolve, net).decode())
        body = REFERENCE.sub(resolve, rest.split(b"*END", 1)[0])
        connections, _, wires = body.partition(b"*CAP")
        capacitances, _, resistances = wires.partition(b"*RES")
        nets[net] = (float(capacitance), *(hashlib.blake2b(section, digest_size=16).digest()
                                           for section in (connections, capacitances, resistances)))
    return nets


def compare_spef(report, first, second, changed_nets):
    report.say("SPEF")
    parsed = {}
    for corner in CORNERS:
        paths = [view_file(report, folder, f"spef/{TOP}_{corner}.spef") for folder in (first, second)]
        if None in paths:
            continue
        key = (file_hash(paths[0]), file_hash(paths[1]))
        if key in parsed:
            report.say(f"  {corner}: the same files as {parsed[key]}")
            continue
        parsed[key] = corner
        if key[0] == key[1]:
            report.say(f"  {corner}: equal, byte for byte")
            continue
        progress(f"reading the {corner} parasitics")
        nets_a, nets_b = read_spef(paths[0]), read_spef(paths[1])
        differing = sorted(net for net in set(nets_a) | set(nets_b)
                           if net not in nets_a or net not in nets_b or nets_a[net][1:] != nets_b[net][1:])
        own = [net for net in differing if net in changed_nets]
        others = [net for net in differing if net not in changed_nets]
        coupled = [net for net in others if net in nets_a and net in nets_b
                   and nets_a[net][1] == nets_b[net][1] and nets_a[net][3] == nets_b[net][3]]
        rewired = [net for net in others if net not in coupled]
        report.say(f"  {corner}: {len(differing)} of {len(nets_a)} nets differ: {len(own)} with other connections"
                   f" in the netlist, {len(coupled)} others in their capacitances alone (coupling neighbours)"
                   f" and {len(rewired)} others in their connections or resistances")
        capacitance = lambda nets, net: f"{nets[net][0] * 1000:8.3f}" if net in nets else "       -"
        change = lambda net: abs(nets_b[net][0] - nets_a[net][0])
        report.say(f"    {'net':52s} total capacitance (fF)")
        for net in own + rewired[:NETS_LISTED]:
            mark = "" if net in changed_nets else "  (not rerouted in the netlist)"
            report.say(f"    {net:52s} {capacitance(nets_a, net)} -> {capacitance(nets_b, net)}{mark}")
        if coupled:
            largest = sorted(coupled, key=lambda net: (-change(net), net))[:LISTED]
            report.say(f"    neighbours with the largest change, of {len(coupled)}"
                       f" ({sum(change(net) < 1e-5 for net in coupled)} of them under 0.01 fF):")
            for net in largest:
                report.say(f"    {net:52s} {capacitance(nets_a, net)} -> {capacitance(nets_b, net)}")


# Timing models

LIBERTY_TOKEN = re.compile(r'\s*(?:(?P<group>[A-Za-z_][\w.]*)\s*\((?P<gargs>[^)]*)\)\s*\{'
                           r'|(?P<close>\})'
                           r'|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>(?:"[^"]*"|[^;])*?)\s*;'
                           r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<cargs>(?:"[^"]*"|[^)])*)\)\s*;)', re.S)
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


def read_liberty(path):
    """Return every timing table of the model, keyed by pin, arc and table."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "file", "args": "", "attrs": {}, "children": []}
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                sys.exit(f"compare: FAIL unreadable Liberty at character {position} of {path}")
            break
        position = match.end()
        if match.group("group"):
            group = {"type": match.group("group"), "args": match.group("gargs").strip().strip('"'),
                     "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
        elif match.group("simple"):
            stack[-1]["attrs"][match.group("simple")] = match.group("value").strip().strip('"')
        else:
            stack[-1]["attrs"][match.group("complex")] = match.group("cargs")

    libraries = [child for child in root["children"] if child["type"] == "library"]
    if len(libraries) != 1:
        sys.exit(f"compare: FAIL {path} holds no single library")
    templates = {child["args"]: child for child in libraries[0]["children"] if child["type"] == "lu_table_template"}
    numbers = lambda text: [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text or "")]
    tables = {}

    def walk(group, pin):
        if group["type"] in ("pin", "bus"):
            pin = group["args"]
        if group["type"] == "timing":
            attrs = group["attrs"]
            arc = " ".join(part for part in (
                f"{attrs.get('related_pin', '')} -> {pin}", attrs.get("timing_type", ""),
                attrs.get("timing_sense", ""), f"cond {attrs['sdf_cond']}" if "sdf_cond" in attrs else "",
                f"when {attrs['when']}" if "when" in attrs else "") if part)
            for table in group["children"]:
                if table["type"] in TABLES:
                    template = templates.get(table["args"], {"attrs": {}})["attrs"]
                    indices = tuple(tuple(numbers(table["attrs"].get(name, template.get(name))))
                                    for name in ("index_1", "index_2"))
                    key = (arc, table["type"])
                    while key in tables:
                        key = (key[0] + " (again)", key[1])
                    tables[key] = (indices, numbers(table["attrs"].get("values")))
        for child in group["children"]:
            walk(child, pin)

    walk(libraries[0], "")
    return tables


def compare_liberty(report, first, second):
    report.say("Liberty")
    for corner in CORNERS:
        paths = [view_file(report, folder, f"liberty/{TOP}_{corner}.lib") for folder in (first, second)]
        if None in paths:
            continue
        progress(f"reading the {corner} models")
        tables_a, tables_b = read_liberty(paths[0]), read_liberty(paths[1])
        only = sorted(set(tables_a) ^ set(tables_b))
        changes = []
        reindexed = 0
        resized = []
        for key in sorted(set(tables_a) & set(tables_b)):
            (indices_a, values_a), (indices_b, values_b) = tables_a[key], tables_b[key]
            if indices_a != indices_b:
                reindexed += 1
            if len(values_a) != len(values_b):
                resized.append(key)
                continue
            if values_a == values_b:
                continue
            position = max(range(len(values_a)), key=lambda i: abs(values_b[i] - values_a[i]))
            delta = values_b[position] - values_a[position]
            changes.append((abs(delta), key, f"{values_a[position]:g} -> {values_b[position]:g} ps ({delta:+.2f})"))
        changes.sort(key=lambda change: (-change[0], change[1]))
        largest = changes[0][0] if changes else 0.0
        report.say(f"  {corner}: {len(changes)} of {len(tables_a)} tables differ, largest change {largest:.2f} ps"
                   + (f", {reindexed} with other indices" if reindexed else "")
                   + (f", {len(resized)} of another size" if resized else "")
                   + (f", {len(only)} tables in one model only" if only else ""))
        for _, (arc, table), text in changes[:LISTED]:
            report.say(f"    {arc}, {table}: {text}")
        if len(changes) > LISTED:
            report.say(f"    and {len(changes) - LISTED} more")
        for arc, table in only[:LISTED]:
            report.say(f"    only in {'1' if (arc, table) in tables_a else '2'}: {arc}, {table}")


# Constraints, clock report and integration figures

def line_differences(report, path_a, path_b, shown=6, normal=None):
    lines_a = Path(path_a).read_text().splitlines()
    lines_b = Path(path_b).read_text().splitlines()
    if normal:
        lines_a, lines_b = [normal(line) for line in lines_a], [normal(line) for line in lines_b]
    removed, added = [], []
    for line in difflib.unified_diff(lines_a, lines_b, n=0, lineterm=""):
        if line.startswith(("---", "+++", "@@")):
            continue
        (removed if line.startswith("-") else added).append(line)
    for line in removed[:shown] + added[:shown]:
        report.say(f"      {line[:150]}")
    return len(removed), len(added)


REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def reference_pins(path):
    return Counter(REFERENCE_PIN.findall(Path(path).read_text()))


def compare_sdc(report, first, second):
    report.say("SDC")
    names = sorted({Path(path).name for folder in (first, second) for path in glob.glob(f"{folder}/sdc/*.sdc")})
    if not names:
        report.fault("no constraints in either sdc folder")
    for name in names:
        paths = [view_file(report, folder, f"sdc/{name}") for folder in (first, second)]
        if None in paths:
            continue
        if same_file(*paths):
            report.say(f"  {name}: equal")
            continue
        # Take the port budgets' reference register apart, which sign-off picks
        # again on every run among the registers nearest the mean arrival
        pins_a, pins_b = reference_pins(paths[0]), reference_pins(paths[1])
        if pins_a != pins_b:
            report.say(f"  {name}: reference register of {sum(pins_a.values())} port delays "
                       f"{listed(pins_a, 2)} became {listed(pins_b, 2)}")
        hide = lambda line: REFERENCE_PIN.sub("-reference_pin [...]", line)
        removed, added = line_differences(report, *paths, normal=hide)
        if removed or added:
            report.say(f"  {name}: besides, {removed} lines removed and {added} added")
        else:
            report.say(f"  {name}: otherwise equal")


CLOCK_ROW = re.compile(r"^(func|shift)\s+(SS|FF|TT)\s+(.+?)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)"
                       r"\s+([-\d.]+)\s+([-\d.]+)\s+(\d+)\s*$")


def read_clock_report(path):
    rows = {}
    summary = []
    for line in Path(path).read_text().splitlines():
        match = CLOCK_ROW.match(line)
        if match:
            rows[match.group(1, 2, 3)] = match.group(4, 5, 6, 7, 9, 11)
        elif re.match(r"^(worst|hold|  of which|SLVT|utilization)", line):
            summary.append(re.sub(r"\s+", " ", line.strip()))
    return rows, summary


def compare_clock(report, first, second):
    report.say("Clock report")
    paths = [view_file(report, folder, "clock_report.txt") for folder in (first, second)]
    if None in paths:
        return
    rows_a, summary_a = read_clock_report(paths[0])
    rows_b, summary_b = read_clock_report(paths[1])
    if not rows_a or not rows_b:
        report.fault("a clock report has no table")
        return
    columns = ("sinks", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)")
    report.say(f"  {'mode':6s} {'corner':6s} {'group':24s} " + "  ".join(f"{column:>15s}" for column in columns))
    report.say(f"  {'':39s}" + "  ".join(f"{'1':>7s} {'2':>7s}" for _ in columns))
    equal = 0
    for key in sorted(set(rows_a) | set(rows_b), key=lambda key: (key[0], key[1], key[2] != "all", key[2])):
        row_a, row_b = rows_a.get(key), rows_b.get(key)
        if row_a == row_b and key[2] != "all":
            equal += 1
            continue
        pair = lambda column: f"{row_a[column] if row_a else '-':>7} {row_b[column] if row_b else '-':>7}"
        report.say(f"  {key[0]:6s} {key[1]:6s} {key[2]:24s} {pair(0)}  {pair(1)}  {pair(2)}  {pair(3)}  {pair(4)}")
    report.say(f"  other rows: {equal} equal")
    for line_a, line_b in zip(summary_a, summary_b):
        if line_a == line_b:
            report.say(f"  {line_a}")
        else:
            report.say(f"  1: {line_a}")
            report.say(f"  2: {line_b}")
    if len(summary_a) != len(summary_b):
        report.say("  the summaries have different lengths")


def compare_integration(report, first, second):
    report.say("Integration figures")
    paths = [view_file(report, folder, "integration_figures.txt") for folder in (first, second)]
    if None in paths:
        return
    if same_file(*paths):
        report.say("  equal")
        return
    removed, added = line_differences(report, *paths, shown=10)
    report.say(f"  {removed} lines removed, {added} added")

    # Find the largest change of any port's figure
    tables = [view_file(report, folder, "integration_figures.tsv") for folder in (first, second)]
    if None in tables:
        return
    rows = []
    for path in tables:
        lines = Path(path).read_text().splitlines()
        header = lines[0].split("\t")
        rows.append({tuple(line.split("\t")[:4]): dict(zip(header, line.split("\t"))) for line in lines[1:]})
    changes = []
    for key in set(rows[0]) & set(rows[1]):
        for column, value in rows[0][key].items():
            other = rows[1][key].get(column)
            if value != other and column.endswith("_ps") and "-" not in (value, other):
                changes.append((abs(float(other) - float(value)), key, column, value, other))
    changes.sort(key=lambda change: (-change[0], change[1:]))
    ports = {change[1] for change in changes}
    report.say(f"  integration_figures.tsv: {len(ports)} of {len(rows[0])} rows (a port at a corner) differ"
               + (f", {len(set(rows[0]) ^ set(rows[1]))} ports in one table only" if rows[0].keys() != rows[1].keys() else ""))
    for delta, key, column, value, other in changes[:6]:
        report.say(f"    {key[0]} {key[2]} {column}: {value} -> {other}")


# Revisions

def revision(folder):
    manifest = Path(folder) / "MANIFEST.txt"
    if manifest.is_file():
        for line in manifest.read_text().splitlines():
            if line.startswith("Revision "):
                return line[len("Revision "):]
    return str(folder)


def manifest_head(report, folder):
    path = view_file(report, folder, "MANIFEST.txt")
    if path is None:
        return None
    head = {}
    for line in path.read_text().splitlines():
        for key, pattern in (("revision", r"Revision (.+)"),
                             ("version", r"ID register version (0x[0-9A-Fa-f]+), read from (\S+)"),
                             ("start", r"Start layout (\S+), sha256 ([0-9a-f]{64})")):
            found = re.fullmatch(pattern, line)
            if found and key not in head:
                head[key] = found.groups()
    for key in ("revision", "version", "start"):
        if key not in head:
            report.fault(f"{path} names no {key}")
    return head


def compare_revision(report, first, second):
    report.say("Revision")
    heads = [manifest_head(report, folder) for folder in (first, second)]
    if None in heads or any(len(head) < 3 for head in heads):
        return
    for number, head in enumerate(heads, 1):
        report.say(f"  {number}: {head['revision'][0]}, ID version {head['version'][0]} from {head['version'][1]}, "
                   f"start {head['start'][0]} {head['start'][1][:16]}")

    # A metal revision reads another version and starts from the base's layout
    if int(heads[0]["version"][0], 16) == int(heads[1]["version"][0], 16):
        report.fault(f"both revisions read ID version {heads[0]['version'][0]}")
    if heads[0]["start"][1] != heads[1]["start"][1]:
        report.fault(f"start layout {heads[1]['start'][0]} is not that of {heads[0]['revision'][0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="hand-off folder of the base revision")
    parser.add_argument("second", help="hand-off folder of the revision compared with it")
    parser.add_argument("--config", help="sign-off configuration of the second, whose [frozen] layers must not differ")
    parser.add_argument("--only", help="comma-separated views to compare, of " + ", ".join(VIEWS))
    parser.add_argument("--out", help="file to write the comparison to")
    args = parser.parse_args()

    views = args.only.split(",") if args.only else VIEWS
    unknown = [view for view in views if view not in VIEWS]
    if unknown:
        parser.error(f"unknown views {', '.join(unknown)}")
    held = set()
    if "gds" in views:
        if not args.config:
            parser.error("the GDS comparison needs --config for the held layers")
        with open(args.config, "rb") as handle:
            held = set(tomllib.load(handle).get("frozen", {}).get("layers", []))
        if not held:
            print(f"compare: FAIL {args.config} holds no layers under [frozen]")
            return 1

    report = Report()
    report.say(f"Hand-off views of {revision(args.second)} (2) against {revision(args.first)} (1)")
    report.say(f"1: {args.first}")
    report.say(f"2: {args.second}")
    changed_nets = set()
    for view in views:
        report.say()
        if view == "revision":
            compare_revision(report, args.first, args.second)
        elif view == "lef":
            compare_lef(report, args.first, args.second)
        elif view == "netlist":
            changed_nets = compare_netlist(report, args.first, args.second)
        elif view == "gds":
            compare_gds(report, args.first, args.second, held)
        elif view == "spef":
            compare_spef(report, args.first, args.second, changed_nets)
        elif view == "liberty":
            compare_liberty(report, args.first, args.second)
        elif view == "sdc":
            compare_sdc(report, args.first, args.second)
        elif view == "clock":
            compare_clock(report, args.first, args.second)
        else:
            compare_integration(report, args.first, args.second)

    report.say()
    if report.faults:
        report.say(f"compare: FAIL {len(report.faults)} faults in {', '.join(views)}")
    else:
        report.say(f"compare: PASS no fault in {', '.join(views)}")
    if args.out:
        Path(args.out).write_text("\n".join(report.lines) + "\n")
        progress(f"written to {args.out}")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
