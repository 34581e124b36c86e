#!/usr/bin/env python3
"""Copy of a GDS file with one M5 shape moved"""

import argparse
import struct
import sys
from pathlib import Path

HEADER = struct.Struct(">HBB")
UNITS, ENDSTR, STRNAME, BOUNDARY, PATH, LAYER, DATATYPE, XY, ENDEL = 0x03, 0x07, 0x06, 0x08, 0x09, 0x0D, 0x0E, 0x10, 0x11
M5 = (50, 0)
MOVE_NM = 4


def real8(data):
    """Decode a GDS eight-byte real."""
    sign = -1 if data[0] & 0x80 else 1
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / (1 << 56)
    return sign * mantissa * 16.0 ** exponent


def records(data, position):
    while position < len(data):
        length, kind, _ = HEADER.unpack_from(data, position)
        if length < 4:
            sys.exit(f"gds case: FAIL bad record at byte {position}")
        yield position, length, kind
        position += length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--top", default="isopod_rss")
    args = parser.parse_args()
    data = bytearray(Path(args.source).read_bytes())

    # Take the grid from the library's units
    units = next((position for position, _, kind in records(data, 0) if kind == UNITS), None)
    if units is None:
        sys.exit(f"gds case: FAIL no units in {args.source}")
    meters = real8(data[units + 12:units + 20])
    step = round(MOVE_NM * 1e-9 / meters)

    # Find the top cell's structure by its name record
    name = args.top.encode()
    name += b"\0" * (len(name) % 2)
    marker = HEADER.pack(4 + len(name), STRNAME, 6) + name
    start = data.find(marker)
    if start < 0 or data.find(marker, start + 1) >= 0:
        sys.exit(f"gds case: FAIL no single structure {args.top} in {args.source}")

    # Shift the first M5 boundary or path east
    element = layer = None
    for position, length, kind in records(data, start):
        if kind == ENDSTR:
            sys.exit(f"gds case: FAIL no M5 shape in {args.top}")
        if kind in (BOUNDARY, PATH):
            element, layer = kind, [None, None]
        elif element and kind in (LAYER, DATATYPE):
            layer[kind - LAYER] = struct.unpack_from(">h", data, position + 4)[0]
        elif element and kind == XY and tuple(layer) == M5:
            count = (length - 4) // 8
            points = list(struct.unpack_from(f">{2 * count}i", data, position + 4))
            xs, ys = points[0::2], points[1::2]
            points[0::2] = [x + step for x in xs]
            struct.pack_into(f">{2 * count}i", data, position + 4, *points)
            break
        elif kind == ENDEL:
            element = None
    else:
        sys.exit(f"gds case: FAIL {args.source} ends inside {args.top}")

    Path(args.copy).write_bytes(data)
    scale = meters * 1e6
    shape = "boundary" if element == BOUNDARY else "path"
    print(f"gds case: M5 {shape} of {args.top} from ({min(xs) * scale:.3f}, {min(ys) * scale:.3f}) to "
          f"({max(xs) * scale:.3f}, {max(ys) * scale:.3f}) um moved {step * scale:.3f} um east")


if __name__ == "__main__":
    main()
