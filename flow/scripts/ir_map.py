#!/usr/bin/env python3
"""IR drop map of one supply from sign-off's pin voltages, as a PNG.

    ir_map.py VOLTAGE_CSV SUPPLY_V OUTPUT_PNG [--bin 2.0] [--vss]

Each pixel is one bin of the die and shows the worst drop of the pins in it,
from white (no drop) through yellow to red (the worst drop of the map). Bins
without a pin stay grey.
"""

import argparse
import csv
import struct
import zlib


def write_png(path, width, height, rows):
    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    # white to yellow to red
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("supply", type=float)
    parser.add_argument("image")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--vss", action="store_true", help="the net is ground: drop is the voltage itself")
    args = parser.parse_args()

    points = []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if args.vss else args.supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"{args.voltages}: no pin voltages")

    width = int(max(x for x, _, _ in points) / args.bin) + 1
    height = int(max(y for _, y, _ in points) / args.bin) + 1
    worst = {}
    for x, y, drop in points:
        key = (int(x / args.bin), int(y / args.bin))
        worst[key] = max(drop, worst.get(key, drop))
    peak = max(worst.values()) or 1.0

    rows = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            drop = worst.get((column, row))
            line.extend((200, 200, 200) if drop is None else colour(max(drop, 0.0) / peak))
        rows.append(line)
    write_png(args.image, width, height, rows)
    print(f"{args.image}: {width} x {height} bins of {args.bin} um, worst drop {peak * 1000:.2f} mV "
          f"({100 * peak / args.supply:.2f}% of {args.supply} V)")


if __name__ == "__main__":
    main()
