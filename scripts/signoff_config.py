#!/usr/bin/env python3
"""Read one entry of the sign-off configuration"""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("what", choices=["file", "mode-sdc"])
    parser.add_argument("name", help="key under [files], or a mode's name")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    if args.what == "file":
        value = config.get("files", {}).get(args.name)
        found = [value] if value else []
    else:
        found = [sdc for mode in config.get("mode", []) if mode.get("name") == args.name for sdc in mode.get("sdc", [])]
    if not found:
        print(f"{args.config} has no {args.what} {args.name}", file=sys.stderr)
        return 1
    print(" ".join(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
