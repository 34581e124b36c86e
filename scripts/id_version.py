#!/usr/bin/env python3
"""ID register version of a revision's RTL"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

UNIT = "rss_config.sv"
ID_VALUE = re.compile(r"localparam\s+logic\s*\[63:0\]\s*ID_VALUE\s*=\s*\{([^}]*)\}\s*;")
VERSION = re.compile(r"\b8'h([0-9A-Fa-f]{2})\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration, whose design description lists the RTL")
    parser.add_argument("--root", default=".", help="folder that the configuration's paths count from")
    args = parser.parse_args()
    root = Path(args.root)

    # Find the configuration unit in the design description
    with open(args.config, "rb") as handle:
        design = tomllib.load(handle).get("design")
    if not design:
        print(f"version: FAIL {args.config} names no design description", file=sys.stderr)
        return 1
    files = json.loads((root / design).read_text()).get("files", [])
    units = [name for name in files if Path(name).name == UNIT]
    if len(units) != 1:
        print(f"version: FAIL {design} lists {len(units)} files named {UNIT}", file=sys.stderr)
        return 1

    # Take the one 8-bit field of ID_VALUE
    text = (root / units[0]).read_text()
    found = ID_VALUE.findall(text)
    fields = VERSION.findall(found[0]) if len(found) == 1 else []
    if len(fields) != 1:
        print(f"version: FAIL no single 8'h field in ID_VALUE of {units[0]}", file=sys.stderr)
        return 1
    print(f"0x{fields[0].upper()} {units[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
