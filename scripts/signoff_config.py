#!/usr/bin/env python3
"""Read one entry of the sign-off configuration"""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("what", choices=["file", "frozen", "mode-sdc", "key"])
    parser.add_argument("name", help="key under [files] or [frozen], a mode's name, or a top-level key")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    if args.what in ("file", "frozen"):
        table = "files" if args.what == "file" else "frozen"
        value = config.get(table, {}).get(args.name)
        found = [value] if isinstance(value, str) and value else []
    elif args.what == "key":
        value = config.get(args.name)
        found = [value] if isinstance(value, str) and value else []
    else:
        found = [sdc for mode in config.get("mode", []) if mode.get("name") == args.name for sdc in mode.get("sdc", [])]
    if not found:
        print(f"{args.config} has no {args.what} {args.name}", file=sys.stderr)
        return 1
    print(" ".join(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
