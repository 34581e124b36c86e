#!/usr/bin/env python3
# Cell timing against clock slew

import argparse
import gzip
import os
import re
import sys

CLOCK_SLEWS = [10, 20, 40, 60, 80, 100]
DATA_SLEW = 20.0
LOAD = 2.0
BUFFER_LOAD = 8.0
CORNERS = ["SS", "FF"]
FLOPS = [f"SDFHx{size}" for size in (1, 2, 3, 4)] + ["DFFASRHQNx1"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
BUFFERS = ["BUFx4", "BUFx6f", "BUFx8", "BUFx12f"]
MACROS = [
    ("fakeram_256x128", "clk", "rd_out", "addr_in"),
    ("fakeram_256x64", "clk", "rd_out", "addr_in"),
    ("fakeregfile_128x64", "rclk", "rdata_out", "raddr_in"),
]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!*&|\']+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        # A simple attribute holds one token, and the kit leaves out some of
        # their semicolons
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following != "(":
            raise ValueError(f"{path}: unexpected {token!r} {following!r}")

        # A group has a body, a complex attribute has none
        end = tokens.index(")", position)
        args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
        if end + 1 < len(tokens) and tokens[end + 1] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].attributes[token] = args
            position = end + 1
    return root.groups[0]


def numbers(value):
    return [float(item) for entry in value for item in entry.split(",") if item.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def look_up(library, table, scale, **points):
    """Interpolate a table at points named by the template's variables."""
    template = library.find("lu_table_template", table.args[0]) if table.args else []
    variables = [template[0].attributes.get(f"variable_{number}") for number in (1, 2)] if template else []
    axes = [numbers(table.attributes[name]) for name in ("index_1", "index_2") if name in table.attributes]
    values = numbers(table.attributes["values"])
    if not axes:
        return values[0] * scale
    wanted = [points[variable] / scale for variable in variables[:len(axes)]]
    if len(axes) == 1:
        low, high, fraction = interpolate(axes[0], wanted[0])
        return (values[low] + fraction * (values[high] - values[low])) * scale
    width = len(axes[1])
    row_low, row_high, row_fraction = interpolate(axes[0], wanted[0])
    column_low, column_high, column_fraction = interpolate(axes[1], wanted[1])

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_fraction * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_fraction * (at(row_high, column_high) - at(row_high, column_low))
    return (low + row_fraction * (high - low)) * scale


def timing_arcs(cell, pin_name, related, kinds):
    for pin in cell.find("pin", pin_name) + cell.find("bus", pin_name):
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") == related and timing.attributes.get("timing_type") in kinds:
                yield timing


def worst(library, arcs, names, scale, **points):
    results = [look_up(library, table, scale, **points) for arc in arcs for table in arc.groups if table.kind in names]
    if not results:
        raise ValueError("no table found")
    return max(results)


def clock_slew_rows(library, cell, scale, output, data_pins, clock_pin, load, clock_slews):
    """Clock to output, then setup and hold of each data pin, at each clock slew."""
    rows = []
    for slew in clock_slews:
        row = [slew, worst(library, list(timing_arcs(cell, output, clock_pin, ("rising_edge",))),
                           ("cell_rise", "cell_fall"), scale, input_net_transition=slew,
                           total_output_net_capacitance=load)]
        for data_pin in data_pins:
            for check in ("setup_rising", "hold_rising"):
                row.append(worst(library, list(timing_arcs(cell, data_pin, clock_pin, (check,))),
                                 ("rise_constraint", "fall_constraint"), scale,
                                 related_pin_transition=slew, constrained_pin_transition=DATA_SLEW))
        rows.append(row)
    return rows


def per_step(rows, column):
    """Change per 10 ps of clock slew between 20 and 60 ps."""
    by_slew = {row[0]: row[column] for row in rows}
    return (by_slew[60] - by_slew[20]) / 4


def main():
    parser = argparse.ArgumentParser(description="Print the timing of the flops, SRAMs and tree buffers against the clock slew.")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lib/NLDM"))
    parser.add_argument("--netlist", help="count the flops of this netlist and list only those used")
    options = parser.parse_args()

    # Count the flops in use
    used = None
    if options.netlist:
        used = {}
        with open(options.netlist) as handle:
            for line in handle:
                match = re.match(r"\s*((?:SDFH|DFF)\w*x\d+)_ASAP7_75t_(L|R|SL)\s", line)
                if match:
                    used[match.groups()] = used.get(match.groups(), 0) + 1
        print(f"flops in {os.path.basename(options.netlist)}: " +
              ", ".join(f"{cell}_{flavour} {count}" for (cell, flavour), count in sorted(used.items())))

    # Take the corners' sequential and buffer libraries
    libraries = {}
    for corner in CORNERS + ["TT"]:
        for flavour in FLAVOURS.values():
            for group, date in (("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz")):
                path = os.path.join(options.lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}")
                if group == "INVBUF" and flavour != "SLVT":
                    continue
                if not os.path.exists(path):
                    sys.exit(f"clock slew table: no {path}")
                libraries[(group, flavour, corner)] = read_liberty(path)

    header = "".join(f"{slew:>8}" for slew in CLOCK_SLEWS)
    print(f"\nFlops: clock to output at {LOAD:g} fF, setup and hold at a data slew of {DATA_SLEW:g} ps,")
    print("the worse of rise and fall, against the clock slew at CLK (ps)")
    titles = ((1, "clock to QN"), (2, "setup D"), (3, "hold D"), (5, "hold SI"))
    steps = {}
    flops = sorted({cell for cell, flavour in used}) if used else FLOPS
    for corner in CORNERS:
        print(f"\n{corner}  {'cell':<30}{'':<8}{header}")
        for flop in flops:
            for short, flavour in FLAVOURS.items():
                if used is not None and (flop, short) not in used:
                    continue
                library = libraries[("SEQ", flavour, corner)]
                name = f"{flop}_ASAP7_75t_{short}"
                cells = library.find("cell", name)
                if not cells:
                    sys.exit(f"clock slew table: no {name} in the {flavour} {corner} library")
                scan = cells[0].find("pin", "SI")
                rows = clock_slew_rows(library, cells[0], 1.0, "QN", ["D", "SI"] if scan else ["D"], "CLK",
                                       LOAD, CLOCK_SLEWS)
                for column, title in titles:
                    if column >= len(rows[0]):
                        continue
                    values = "".join(f"{row[column]:8.1f}" for row in rows)
                    print(f"    {name if column == 1 else '':<30}{title:<12}{values}")
                    steps.setdefault((corner, title), []).append((per_step(rows, column), name))

    print("\nChange per 10 ps of clock slew between 20 and 60 ps (ps): SDFHx1_ASAP7_75t_R, and the least and")
    print("the most of the flops above")
    for corner in CORNERS:
        for column, title in titles:
            values = steps[(corner, title)]
            typical = dict((name, value) for value, name in values)["SDFHx1_ASAP7_75t_R"]
            least = min(values)
            most = max(values)
            print(f"    {corner}  {title:<12}{typical:+6.2f}   {least[0]:+6.2f} ({least[1]}) to {most[0]:+6.2f} ({most[1]})")

    print(f"\nSRAM macros: clock to rd_out at {LOAD:g} fF, setup and hold of addr_in at a data slew of"
          f" {DATA_SLEW:g} ps (one typical view for every corner)")
    print(f"    {'cell':<30}{'':<12}{header}")
    for macro, clock, output, data_pin in MACROS:
        library = read_liberty(os.path.join(options.lib_dir, f"{macro}.lib"))
        scale = 1000.0 if library.attributes.get("time_unit") == "1ns" else 1.0
        cell = library.find("cell", macro)[0]
        rows = clock_slew_rows(library, cell, scale, output, [data_pin], clock, LOAD, CLOCK_SLEWS)
        for column, title in ((1, f"{clock} to output"), (2, "setup"), (3, "hold")):
            values = "".join(f"{row[column]:8.1f}" for row in rows)
            print(f"    {macro if column == 1 else '':<30}{title:<12}{values}")

        # Look for any table of the macro that moves along its clock's slew
        moving = 0
        tables = 0
        for pin in cell.find("pin") + cell.find("bus"):
            for timing in pin.find("timing"):
                for table in timing.groups:
                    template = library.find("lu_table_template", table.args[0]) if table.args else []
                    if not template or "values" not in table.attributes:
                        continue
                    variables = [template[0].attributes.get(f"variable_{number}") for number in (1, 2)]
                    clock_axis = "input_net_transition" if "input_net_transition" in variables else "related_pin_transition"
                    if clock_axis not in variables:
                        continue
                    tables += 1
                    points = {variable: 0.0 for variable in variables if variable}
                    low = look_up(library, table, scale, **dict(points, **{clock_axis: CLOCK_SLEWS[0]}))
                    high = look_up(library, table, scale, **dict(points, **{clock_axis: CLOCK_SLEWS[-1]}))
                    moving += abs(high - low) > 1e-9
        print(f"    {'':<30}{moving} of {tables} timing tables move with the clock slew")

    print(f"\nTree cells (SLVT): delay and output slew at {BUFFER_LOAD:g} fF against the input slew, the worse of"
          " rise and fall (ps)")
    for corner in CORNERS + ["TT"]:
        print(f"\n{corner}  {'cell':<30}{'':<8}{header}")
        for buffer in BUFFERS + ["ICGx1"]:
            name = f"{buffer}_ASAP7_75t_SL"
            group = "SEQ" if buffer.startswith("ICG") else "INVBUF"
            library = libraries[(group, "SLVT", corner)]
            cell = library.find("cell", name)[0]
            output, related = ("GCLK", "CLK") if buffer.startswith("ICG") else ("Y", "A")
            arcs = [timing for pin in cell.find("pin", output) for timing in pin.find("timing")
                    if timing.attributes.get("related_pin") == related]
            rows = []
            for title, names in (("delay", ("cell_rise", "cell_fall")),
                                 ("output slew", ("rise_transition", "fall_transition"))):
                row = [worst(library, arcs, names, 1.0, input_net_transition=slew, total_output_net_capacitance=BUFFER_LOAD)
                       for slew in CLOCK_SLEWS]
                rows.append(row)
                values = "".join(f"{value:8.1f}" for value in row)
                print(f"    {name if title == 'delay' else '':<30}{title:<12}{values}")
            delay, output_slew = (per_step(list(zip(CLOCK_SLEWS, row)), 1) for row in rows)
            print(f"    {'':<30}per 10 ps of input slew from 20 to 60 ps: delay {delay:+.2f}, output slew {output_slew:+.2f}")


if __name__ == "__main__":
    main()
