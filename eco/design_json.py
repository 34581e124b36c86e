#!/usr/bin/env python3
"""Design description of the version ECO's patched sources."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the project's design.json")
parser.add_argument("source", help="folder of the patched copy, relative to the project root")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Keep the list as it stands for synthesis, which reads it from the file's own folder
with open(os.path.join(args.source, "synthesis.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# Move the RTL, bench and model under the copy, because sign-off reads every
# path from the project root
def moved(path):
    return os.path.join(args.source, path)

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(os.path.join(args.source, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco source: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {args.source}")
