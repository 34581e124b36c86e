#!/usr/bin/env python3
"""Floorplan and scan check on a placed DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LARGE = "fakeram_256x128"
MEDIUM = "fakeram_256x64"
SMALL = "fakeregfile_128x64"

# Pin edge of each port group, and the stretch of that edge as shares of its length
PIN_PLAN = [
    (("clk", "rst_n"), "west", 0.0, 0.1),
    (("rx_*",), "west", 0.0, 0.5),
    (("m_axi_aw*", "m_axi_w*", "m_axi_b*"), "east", 0.0, 0.5),
    (("m_axi_ar*", "m_axi_r*"), "east", 0.5, 1.0),
    (("cfg_*", "rsp_*", "evt_*"), "north", 0.0, 0.34),
    (("scan_*",), "south", 0.0, 1.0),
]

failures = []


def check(ok, text):
    print(("  pass  " if ok else "  FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(?:override\s+)?(\w+)\s*:?\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("CLOCK", "POWER", "GROUND"):
                directions[macro][pin] = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                pins[macro][pin] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins, directions


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000}
    section = None
    record = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            for name in ("COMPONENTS", "PINS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        record += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = record.split()
        record = ""
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            design["components"][name] = {
                "master": words[2],
                "location": (int(match.group(1)), int(match.group(2))) if match else None,
                "orient": match.group(3) if match else None,
            }
        elif section == "PINS":
            text = " ".join(words)
            layer = re.search(r"\+ LAYER (\w+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            design["pins"][name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(1)), int(place.group(2))) if place else None,
            }
        elif section == "NETS":
            # Connections come before the first option, such as + ROUTED
            pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split(" + ")[0])
            design["nets"][name] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
    return design


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def macro_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in component["location"])
    return (x, y, x + width, y + height)


def pin_side(orient):
    # The kit's macros have every pin on their west edge; MY and R180 turn it east
    return "west" if orient in ("N", "FS") else "east"


def clock_side(orient):
    # The clock pin sits at the north end of the pin edge; MX and R180 turn it south
    return "north" if orient in ("N", "FN") else "south"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--floorplan", action="store_true", help="the DEF is from the floorplan, before stitching and spares")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    lefs = [os.path.join(PLATFORM, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", LARGE + ".lef", MEDIUM + ".lef", SMALL + ".lef")]
    sizes, macro_pins, pin_directions = read_lef_sizes(lefs)
    print(f"Reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    units = design["units"]
    die = [value / units for value in design["die"]]
    components = design["components"]
    macros = {name: item for name, item in components.items() if item["master"] in (LARGE, MEDIUM, SMALL)}

    print("Routing layers")
    check(settings.get("MIN_ROUTING_LAYER") == "M2", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, planned M2")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned M7")
    signal_layers = {f"M{level}" for level in range(2, 8)}
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_layers = sorted(name for name, pin in signal_pins.items() if pin["layer"] not in signal_layers)
    check(not off_layers, f"{len(signal_pins)} signal pins on M2 to M7" + (f", not {off_layers[:5]}" if off_layers else ""))
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    check(supply_layers and supply_layers <= {"M8", "M9"}, f"supply pins on {' '.join(sorted(supply_layers))}, planned M8 and M9")

    print("Utilization")
    core_width = die[2] - die[0] - 2 * float(settings.get("CORE_MARGIN_UM", "0"))
    core_height = die[3] - die[1] - 2 * float(settings.get("CORE_MARGIN_UM", "0"))
    skipped = ("FILLER", "DECAP", "TAPCELL")
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                    for item in components.values()
                    if item["master"] in sizes and not item["master"].startswith(skipped))
    utilization = 100 * cell_area / (core_width * core_height)
    target = 100 * float(settings["CORE_UTILIZATION_TARGET"])
    upper = target + (2 if arguments.floorplan else 8)
    check(target - 2 <= utilization <= upper,
          f"utilization {utilization:.1f}% of a {core_width:.2f} x {core_height:.2f} um core, planned {target:.0f}% (up to {upper:.0f}% here)")
    check(1.4 <= core_width / core_height <= 1.6, f"core aspect {core_width / core_height:.2f}, planned 1.5 east-west")

    print("Macros")
    check(len(macros) == 33, f"{len(macros)} macros, planned 33")
    boxes = {name: macro_box(item, sizes, units) for name, item in macros.items()}
    channel = float(settings["PIN_CHANNEL_UM"])
    narrow = []
    for name, box in boxes.items():
        side = pin_side(macros[name]["orient"])
        front = (box[2], box[1], box[2] + channel, box[3]) if side == "east" else (box[0] - channel, box[1], box[0], box[3])
        if front[0] < die[0] or front[2] > die[2]:
            narrow.append(f"{name} (edge)")
        for other, other_box in boxes.items():
            if other != name and front[0] < other_box[2] - 1e-3 and front[2] > other_box[0] + 1e-3 \
                    and front[1] < other_box[3] - 1e-3 and front[3] > other_box[1] + 1e-3:
                narrow.append(f"{name} ({other})")
    check(not narrow, f"every macro has {channel} um free before its pins" + (f", not {narrow[:3]}" if narrow else ""))

    core_middle = die[1] + (die[3] - die[1]) / 2
    wrong = []
    for name, item in macros.items():
        box = boxes[name]
        north = (box[1] + box[3]) / 2 > core_middle
        wanted = "south" if north else "north"
        if clock_side(item["orient"]) != wanted:
            wrong.append(f"{name} {item['orient']}")
    check(not wrong, "clock pins face the middle band" + (f", not {wrong[:3]}" if wrong else ""))

    rows = {"north": [], "south": []}
    for name, item in macros.items():
        if item["master"] == LARGE:
            rows["north" if (boxes[name][1] + boxes[name][3]) / 2 > core_middle else "south"].append(name)
    check(len(rows["north"]) == 16 and all(".u_slice." in name for name in rows["north"]),
          f"north row holds the 16 descriptor and completion macros ({len(rows['north'])} found)")
    check(len(rows["south"]) == 8 and all(name.startswith("u_staging.") for name in rows["south"]),
          f"south row holds the 8 staging macros ({len(rows['south'])} found)")
    slices = [int(re.search(r"g_slice\[(\d+)\]", name).group(1)) for name in sorted(rows["north"], key=lambda name: boxes[name][0])]
    check(slices == sorted(slices), "north row runs from slice 0 in the west to slice 3 in the east")
    widest = max(channel, float(settings.get("STAGING_CHANNEL_UM", channel)))
    unpaired = []
    for row in rows.values():
        for name in row:
            side = pin_side(macros[name]["orient"])
            edge = boxes[name][2] if side == "east" else boxes[name][0]
            partner = [other for other in row if other != name
                       and pin_side(macros[other]["orient"]) != side
                       and abs(boxes[other][1] - boxes[name][1]) < 1e-3
                       and 0 < ((boxes[other][0] - edge) if side == "east" else (edge - boxes[other][2])) <= widest + 3]
            if len(partner) != 1:
                unpaired.append(name)
    check(not unpaired, "the 256x128 macros stand in facing pairs across their pin channels" + (f", not {unpaired[:3]}" if unpaired else ""))
    staging = sorted(rows["south"], key=lambda name: boxes[name][0])
    banks = [int(re.search(r"g_bank\[(\d+)\]", name).group(1)) for name in staging]
    pairs = [banks[index:index + 2] for index in range(0, len(banks), 2)]
    check(all(len(pair) == 2 and pair[1] == pair[0] + 4 for pair in pairs),
          f"each staging channel holds bank k and bank k + 4 ({pairs})")
    for name, item in macros.items():
        if name.startswith("u_indirection."):
            box = boxes[name]
            check(box[1] - die[1] < 5 and box[0] - die[0] < 40, f"indirection macro at the southwest, at {box[0]:.1f} {box[1]:.1f}")

    print("Pins")
    for patterns, edge, start, end in PIN_PLAN:
        names = [name for name in design["pins"] if matches(re.sub(r"\[\d+\]$", "", name), patterns)]
        misplaced = []
        for name in names:
            location = design["pins"][name]["location"]
            if location is None:
                misplaced.append(name)
                continue
            x, y = (value / units for value in location)
            near = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            along = (y - die[1]) / (die[3] - die[1]) if edge in ("west", "east") else (x - die[0]) / (die[2] - die[0])
            if near[edge] > 1.0 or not start - 1e-3 <= along <= end + 1e-3:
                misplaced.append(f"{name} at {x:.2f} {y:.2f}")
        check(names and not misplaced, f"{len(names)} pins of {' '.join(patterns)} on the {edge} edge from {start:.0%} to {end:.0%}"
              + (f", not {misplaced[:3]}" if misplaced else ""))

    print("Scan chains")
    chains = int(settings["SCAN_CHAINS"])
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    plain_flops = sorted(name for name, item in components.items()
                         if item["master"].startswith(("DFFHQN", "DFFHQx")) and not name.startswith("spare_"))
    check(not plain_flops, f"{len(scan_flops)} scan flops, no plain rising-edge flop" + (f", not {plain_flops[:3]}" if plain_flops else ""))
    synchronizer = [name for name in scan_flops if name.startswith("u_reset_sync.")]
    check(not synchronizer, "the reset synchronizer's stages stay out of the chains")
    if arguments.floorplan:
        print("Checked before stitching: chains not traced")
    else:
        trace_chains(design, chains, scan_flops)

    if arguments.floorplan:
        print("Checked before placement: spare cells not looked for")
    else:
        check_spares(design, settings, sizes, pin_directions)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of its checks")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


def check_spares(design, settings, sizes, pin_directions):
    print("Spare cells")
    units = design["units"]
    components = design["components"]
    distance = float(settings["SPARE_DISTANCE_UM"])
    margin = float(settings["SPARE_MARGIN_UM"])
    least = int(settings["SPARE_LEAST_MODULES"])
    suffix = settings["SPARE_MASTER_SUFFIX"]
    kinds = {}
    for item in settings["SPARE_MODULE"].split():
        kind, cell, count = item.split(":")
        kinds[kind] = (cell + suffix, int(count))
    regions = [item.split(":")[0] for item in settings["SPARE_REGIONS"].split()]

    # Group the spare cells into modules by name
    modules = defaultdict(list)
    misnamed = []
    for name, item in components.items():
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_([a-z0-9]+)_m(\d+)_([a-z0-9]+)_(\d+)", name)
        if not match or match.group(1) not in regions or match.group(3) not in kinds:
            misnamed.append(name)
            continue
        modules[(match.group(1), int(match.group(2)))].append((name, match.group(3), item))
    cells = sum(len(members) for members in modules.values())
    check(not misnamed, f"{cells} spare cells named spare_<region>_m<n>_<kind>_<n>" + (f", not {misnamed[:3]}" if misnamed else ""))
    counts = {region: sum(1 for key in modules if key[0] == region) for region in regions}
    print("  modules by region: " + ", ".join(f"{region} {count}" for region, count in counts.items()))
    check(all(count >= least for count in counts.values()),
          f"{len(modules)} spare modules, at least {least} in each of the {len(regions)} regions")

    # Kinds, masters and counts of every module
    per_module = sum(count for _, count in kinds.values())
    incomplete = []
    for key, members in sorted(modules.items()):
        found = defaultdict(int)
        for name, kind, item in members:
            if item["master"] == kinds[kind][0]:
                found[kind] += 1
        if any(found[kind] != count for kind, (_, count) in kinds.items()) or len(members) != per_module:
            incomplete.append(f"{key[0]}_m{key[1]}")
    check(modules and not incomplete, f"every module holds its {per_module} cells: "
          + " ".join(f"{count} {cell}" for cell, count in kinds.values()) + (f", not {incomplete[:3]}" if incomplete else ""))

    # Tie net on every input, the flop's clock on the tree, outputs open
    pins_of = defaultdict(dict)
    nets_of = defaultdict(list)
    buffer_input = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                pins_of[instance][pin] = net
            nets_of[net].append((instance, pin))
            if pin == "Y" and components.get(instance, {}).get("master", "").startswith(("BUF", "INV")):
                buffer_input[net] = instance
    buffers = set(buffer_input.values())
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if pin == "A" and instance in buffers:
                pins_of[instance]["A"] = net

    def from_clock_port(net):
        # Follow the clock back through the tree's buffers to the port
        for _ in range(64):
            if ("PIN", "clk") in nets_of.get(net, []):
                return True
            if net not in buffer_input:
                return False
            net = pins_of[buffer_input[net]].get("A")
        return False

    loose = []
    for key, members in sorted(modules.items()):
        ties = [name for name, kind, item in members if item["master"].startswith("TIELO")]
        tie_net = pins_of[ties[0]].get("L") if len(ties) == 1 else None
        if tie_net is None:
            loose.append(f"{key[0]}_m{key[1]} tie")
            continue
        for name, kind, item in members:
            for pin, direction in pin_directions.get(item["master"], {}).items():
                net = pins_of[name].get(pin)
                if direction == "INPUT" and net != tie_net:
                    loose.append(f"{name}/{pin}")
                elif direction == "OUTPUT" and name not in ties and net is not None:
                    loose.append(f"{name}/{pin} driven out")
                elif direction == "CLOCK" and not from_clock_port(net):
                    loose.append(f"{name}/{pin} off the clock tree")
        extra = [(instance, pin) for instance, pin in nets_of[tie_net] if not instance.startswith(f"spare_{key[0]}_m{key[1]}_")]
        if extra:
            loose.append(f"{tie_net} reaches {extra[0]}")
    check(modules and not loose, "every spare input on its module's tie cell, flop clocks on the clock tree, outputs open"
          + (f", not {loose[:3]}" if loose else ""))

    # Spread: each module in one cluster, every standard cell within reach
    centres = {}
    scattered = []
    for key, members in modules.items():
        points = []
        for name, kind, item in members:
            if item["location"] is None:
                continue
            width, height = sizes[item["master"]]
            points.append((item["location"][0] / units + width / 2, item["location"][1] / units + height / 2))
        if len(points) != len(members):
            scattered.append(f"{key[0]}_m{key[1]} unplaced")
            continue
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spread = max(abs(x - centre[0]) + abs(y - centre[1]) for x, y in points)
        if spread > margin:
            scattered.append(f"{key[0]}_m{key[1]} {spread:.1f} um")
        if key not in incomplete:
            centres[key] = centre
    check(modules and not scattered, f"every module's cells within {margin:g} um of its centre"
          + (f", not {scattered[:3]}" if scattered else ""))
    skipped = ("FILLER", "DECAP", "TAPCELL")
    far = []
    worst = 0.0
    standard = 0
    for name, item in components.items():
        if name.startswith("spare_") or item["master"] not in sizes or item["master"].startswith(skipped) \
                or item["master"].startswith("fake") or item["location"] is None:
            continue
        standard += 1
        x, y = (value / units for value in item["location"])
        gap = min((abs(x - cx) + abs(y - cy) for cx, cy in centres.values()), default=float("inf"))
        worst = max(worst, gap)
        if gap > distance:
            far.append(name)
    check(centres and not far, f"{standard} standard cells within {distance:g} um of a whole module (farthest {worst:.1f} um)"
          + (f", not {len(far)} such as {far[:3]}" if far else ""))


def trace_chains(design, chains, scan_flops):
    components = design["components"]
    loads = defaultdict(list)
    driven = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            loads[net].append((instance, pin))
            if instance != "PIN" and pin in ("QN", "Y", "Q"):
                driven[(instance, pin)] = net
            if instance == "PIN":
                driven[("PIN", pin)] = net

    def buffer_output(instance):
        master = components.get(instance, {}).get("master", "")
        return "Y" if master.startswith(("BUF", "HB", "INV")) else None

    def next_stops(net):
        # The scan inputs and ports that a net reaches through buffers
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    stops.append(("PIN", pin))
                elif pin == "SI" and instance in scan_flops:
                    stops.append((instance, "SI"))
                elif pin == "A" and buffer_output(instance) and (instance, "Y") in driven:
                    pending.append(driven[(instance, "Y")])
        return stops

    visited = set()
    lengths = []
    broken = []
    for chain in range(chains):
        net = driven.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ended = False
        while net is not None:
            stops = [stop for stop in next_stops(net) if stop[0] != "PIN" or stop[1] != f"scan_in[{chain}]"]
            flops = [stop for stop in stops if stop[0] != "PIN"]
            ports = [stop[1] for stop in stops if stop[0] == "PIN"]
            if f"scan_out[{chain}]" in ports and not flops:
                ended = True
                break
            if len(flops) != 1 or flops[0][0] in visited:
                break
            visited.add(flops[0][0])
            length += 1
            net = driven.get((flops[0][0], "QN"))
        lengths.append(length)
        if not ended:
            broken.append(chain)
    check(not broken, f"{chains} chains run from scan_in[i] to scan_out[i]" + (f", not chains {broken}" if broken else ""))
    check(len(visited) == len(scan_flops), f"{len(visited)} of {len(scan_flops)} scan flops on a chain")
    if lengths:
        check(max(lengths) - min(lengths) <= max(2, max(lengths) // 100),
              f"chain lengths {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    sys.exit(main())
