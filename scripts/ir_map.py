#!/usr/bin/env python3
# Static drop map
import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop in each tile from a voltage report")
    parser.add_argument("voltages", help="NET.voltage.csv from the sign-off's ir check")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts (0 for a ground net)")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="drop drawn at full red")
    parser.add_argument("--tile-um", type=float, default=1.0)
    arguments = parser.parse_args()

    # Read the pin voltages
    points = []
    with open(arguments.voltages) as source:
        for row in csv.DictReader(source):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        print(f"ir_map: FAIL, no voltages in {arguments.voltages}")
        return 1
    data = numpy.array(points)
    reference = 0.7 if arguments.supply == 0 else arguments.supply
    drop_pct = 100.0 * numpy.abs(data[:, 2] - arguments.supply) / reference

    # Keep the worst drop of each tile
    columns = int(data[:, 0].max() / arguments.tile_um) + 1
    rows = int(data[:, 1].max() / arguments.tile_um) + 1
    worst = numpy.full((rows, columns), -1.0)
    for x, y, drop in zip(data[:, 0], data[:, 1], drop_pct):
        column = int(x / arguments.tile_um)
        row = rows - 1 - int(y / arguments.tile_um)
        worst[row, column] = max(worst[row, column], drop)

    # Colour from blue (no drop) through green to red at the limit, white beyond it
    shade = numpy.clip(worst / arguments.limit_pct, 0.0, 1.0)
    pixels = numpy.zeros((rows, columns, 3))
    pixels[..., 0] = 255 * numpy.clip(2 * shade - 1, 0, 1)
    pixels[..., 1] = 255 * (1 - numpy.abs(2 * shade - 1))
    pixels[..., 2] = 255 * numpy.clip(1 - 2 * shade, 0, 1)
    pixels[worst > arguments.limit_pct] = 255
    pixels[worst < 0] = 0
    scale = 4
    pixels = numpy.repeat(numpy.repeat(pixels, scale, axis=0), scale, axis=1)
    write_png(arguments.png, pixels)
    print(f"ir_map: {len(points)} pins, worst {drop_pct.max():.2f}%, "
          f"{100.0 * numpy.mean(drop_pct > arguments.limit_pct):.1f}% of pins over {arguments.limit_pct}%, "
          f"written to {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
