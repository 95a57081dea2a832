#!/usr/bin/env python3
"""Draw the static drop of a supply net from the sign-off's NET.voltage.csv as a PNG map."""
import argparse
import csv
import struct
import zlib

import numpy


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="0.7 for a supply, 0 for ground")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--full-scale-mv", type=float, required=True)
    parser.add_argument("--bin", type=float, default=2.0)
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin) + 1
    rows = int(args.die[1] / args.bin) + 1
    worst = numpy.full((rows, columns), -1.0)
    with open(args.voltages) as handle:
        for record in csv.DictReader(handle):
            drop = abs(args.supply - float(record["Voltage"])) * 1000
            column = int(float(record["X location"]) / args.bin)
            row = rows - 1 - int(float(record["Y location"]) / args.bin)
            worst[row, column] = max(worst[row, column], drop)
    if worst.max() < 0:
        raise SystemExit(f"{args.voltages}: no node")

    # Blue for no drop through red at full scale; empty bins stay white
    share = numpy.clip(worst / args.full_scale_mv, 0, 1)
    rgb = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    rgb[..., 0] = (255 * share).astype(numpy.uint8)
    rgb[..., 1] = (255 * (1 - abs(2 * share - 1))).astype(numpy.uint8)
    rgb[..., 2] = (255 * (1 - share)).astype(numpy.uint8)
    rgb[worst < 0] = 255
    write_png(args.png, rgb)
    print(f"{args.png}: worst {worst.max():.1f} mV, full scale {args.full_scale_mv} mV")


if __name__ == "__main__":
    main()
