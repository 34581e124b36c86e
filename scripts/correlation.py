#!/usr/bin/env python3
"""Flow estimates against sign-off on sign-off's worst endpoints"""

import argparse
import os
import statistics
import sys

STAGES = [
    ("place", "placement, ideal clock"),
    ("cts", "placement, after the tree"),
    ("grt", "global route"),
    ("final", "flow's extraction"),
    ("spef", "sign-off's extraction"),
]


def fail(message):
    print(f"correlation: FAIL {message}")
    sys.exit(1)


def read_signoff(run, corner):
    path = os.path.join(run, "timing", "func", corner, "sta.tsv")
    if not os.path.exists(path):
        fail(f"no {path}")
    slacks = {}
    sinks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 6 and fields[3] == "0":
                slacks[(fields[1], fields[5])] = 1000 * float(fields[4])
            elif fields[0] == "sink" and len(fields) >= 4:
                sinks[fields[2]] = 1000 * float(fields[3])
    if not slacks or not sinks:
        fail(f"no slack or sink lines in {path}")
    return slacks, sinks


def read_stage(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    slacks = {}
    sinks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 5:
                    fail(f"{path}: {fields[2]} is {fields[3]}")
                slacks[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "sink":
                sinks[fields[1]] = float(fields[2])
            elif not fields[0].startswith("#"):
                fail(f"{path}: unread line {line.strip()}")
    return slacks, sinks


def endpoints(arguments):
    setup, _ = read_signoff(arguments.signoff, "SS")
    hold, _ = read_signoff(arguments.signoff, "FF")
    worst_setup = sorted((value, pin) for (side, pin), value in setup.items() if side == "max")
    worst_hold = sorted((value, pin) for (side, pin), value in hold.items() if side == "min")
    with open(arguments.output, "w") as handle:
        for value, pin in worst_setup[: arguments.count]:
            handle.write(f"max {pin}\n")
        for value, pin in worst_hold[: arguments.count]:
            handle.write(f"min {pin}\n")
    print(f"correlation: {arguments.count} setup and {arguments.count} hold endpoints from {arguments.signoff}")


def table(arguments):
    lines = []
    for side, corner, file_corner in (("max", "SS", "slow"), ("min", "FF", "fast")):
        signoff_slacks, signoff_sinks = read_signoff(arguments.signoff, corner)
        check = "setup" if side == "max" else "hold"
        names = [line.split()[1] for line in open(arguments.endpoints) if line.split()[0] == side]
        if not names:
            fail(f"no {check} endpoints in {arguments.endpoints}")
        latest = max(signoff_sinks, key=signoff_sinks.get)
        earliest = min(signoff_sinks, key=signoff_sinks.get)
        lines.append(f"{check} at {corner} on sign-off's {len(names)} worst endpoints (ps)")
        lines.append(f"{'stage':28s} {'worst':>7s} {'mean gap':>9s} {'least':>7s} {'most':>7s} {'within 10':>10s} "
                     f"{'latest sink':>12s} {'earliest':>9s}")
        worst = min(signoff_slacks[(side, name)] for name in names)
        for stage, title in STAGES:
            slacks, sinks = read_stage(os.path.join(arguments.folder, f"{stage}_{file_corner}.tsv"))
            gaps = []
            for name in names:
                if (side, name) not in slacks:
                    fail(f"{stage}: no slack for {name}")
                gaps.append(slacks[(side, name)] - signoff_slacks[(side, name)])
            values = [slacks[(side, name)] for name in names]
            clock = "-" if stage == "place" else f"{sinks[latest]:.1f}"
            early = "-" if stage == "place" else f"{sinks[earliest]:.1f}"
            lines.append(f"{title:28s} {min(values):7.1f} {statistics.mean(gaps):+9.1f} {min(gaps):+7.1f} "
                         f"{max(gaps):+7.1f} {sum(abs(gap) <= 10 for gap in gaps):10d} {clock:>12s} {early:>9s}")
        lines.append(f"{'sign-off':28s} {worst:7.1f} {'':9s} {'':7s} {'':7s} {'':10s} "
                     f"{signoff_sinks[latest]:12.1f} {signoff_sinks[earliest]:9.1f}")
        lines.append(f"latest sink {latest}, earliest {earliest}")
        lines.append("")
    text = "\n".join(lines)
    print(text)
    with open(arguments.output, "w") as handle:
        handle.write(text + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pick = commands.add_parser("endpoints")
    pick.add_argument("signoff")
    pick.add_argument("output")
    pick.add_argument("--count", type=int, default=100)
    compare = commands.add_parser("table")
    compare.add_argument("signoff")
    compare.add_argument("endpoints")
    compare.add_argument("folder")
    compare.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "endpoints":
        endpoints(arguments)
    else:
        table(arguments)


if __name__ == "__main__":
    main()
