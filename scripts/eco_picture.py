#!/usr/bin/env python3
"""Picture of a late change's cells among the frozen ones, as a PNG.

Reads a cell list of the ECO layout (flow/lib/cell_list.tcl), the frozen routed netlist, and optionally a
timing report whose first path is marked. Frozen cells are grey, cells that the late change added are red,
and the cells of the marked path are blue, joined in path order. Only numpy and zlib are used.
"""
import argparse
import re
import struct
import sys
import zlib

import numpy


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell list of the ECO layout")
    parser.add_argument("frozen_netlist", help="the frozen routed netlist")
    parser.add_argument("--path", help="timing report whose first path is marked")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.frozen_netlist) as handle:
        frozen = {name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_\w+\s+(\S+)\s*\(", handle.read(), re.M)}
    if not frozen:
        print(f"eco_picture: no cell in {arguments.frozen_netlist}", file=sys.stderr)
        return 1
    cells = {}
    with open(arguments.cells) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                print(f"eco_picture: {arguments.cells}:{number} unread: {line.strip()}", file=sys.stderr)
                return 1
            cells[fields[0].replace("\\", "")] = (float(fields[2]), float(fields[3]))
    path = []
    if arguments.path:
        with open(arguments.path) as handle:
            text = handle.read()
        first = re.search(r"Path Group: clk_core.*?slack", text, re.S)
        if not first:
            print(f"eco_picture: no clk_core path in {arguments.path}", file=sys.stderr)
            return 1
        for name in re.findall(r"[v^] (\S+)/\w+ \(sg13g2_", first.group(0)):
            if name not in path:
                path.append(name)
        missing = [name for name in path if name not in cells]
        if missing:
            print(f"eco_picture: path cells not in the list: {missing[:3]}", file=sys.stderr)
            return 1

    x0, y0, x1, y1 = arguments.window
    width = int((x1 - x0) * arguments.scale)
    height = int((y1 - y0) * arguments.scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixel(x, y):
        return int((x - x0) * arguments.scale), height - 1 - int((y - y0) * arguments.scale)

    def dot(x, y, colour, size):
        px, py = pixel(x, y)
        image[max(py - size, 0):max(min(py + size + 1, height), 0), max(px - size, 0):max(min(px + size + 1, width), 0)] = colour

    added = 0
    for name, (x, y) in cells.items():
        if x0 <= x <= x1 and y0 <= y <= y1 and name in frozen:
            dot(x, y, (160, 160, 160), 0)
    for name, (x, y) in cells.items():
        if x0 <= x <= x1 and y0 <= y <= y1 and name not in frozen:
            dot(x, y, (220, 30, 30), 1)
            added += 1
    for first, second in zip(path, path[1:]):
        (ax, ay), (bx, by) = cells[first], cells[second]
        for step in range(101):
            dot(ax + (bx - ax) * step / 100, ay + (by - ay) * step / 100, (30, 60, 220), 0)
    for name in path:
        dot(*cells[name], (30, 60, 220), 2)
    write_png(arguments.out, image)
    print(f"eco_picture: {added} added cells and a path of {len(path)} cells in {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
