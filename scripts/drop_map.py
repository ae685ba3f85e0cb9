#!/usr/bin/env python3
"""Picture of the static drop on one supply net, from the sign-off's voltage table.

Reads the per-pin voltages that the sign-off's drop analysis writes (a CSV with the
columns Instance, Terminal, Layer, X location, Y location, Voltage), takes the worst
drop in each square bin of the die and writes a PNG: black is no drop, then blue, green,
yellow and red as the drop rises to --scale-mv. Bins with no pin stay grey.

    drop_map.py --csv build/signoff/adapazari_intc/ir/VDD.voltage.csv --net VDD \
        --supply 0.7 --die 176.58 117.72 --out runs/pictures/s02-drop-vdd.png
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Black, blue, green, yellow, red along 0..1."""
    stops = [(0, 0, 0), (0, 0, 255), (0, 200, 0), (255, 230, 0), (255, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(fraction)
    if low >= len(stops) - 1:
        return stops[-1]
    part = fraction - low
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--csv", required=True)
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("W", "H"))
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale-mv", type=float, default=160.0)
    parser.add_argument("--pixels-per-bin", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin) + 1
    rows = int(args.die[1] / args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(args.csv, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"drop_map: {args.csv} lacks the columns {sorted(needed)}")
        for line, record in enumerate(reader, start=2):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                volts = float(record["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"drop_map: {args.csv}:{line}: unreadable row")
            drop_mv = (args.supply - volts if args.net == "VDD" else volts) * 1000.0
            column = min(max(int(x / args.bin), 0), columns - 1)
            row = min(max(int(y / args.bin), 0), rows - 1)
            if worst[row][column] is None or drop_mv > worst[row][column]:
                worst[row][column] = drop_mv
            count += 1
    if count == 0:
        sys.exit(f"drop_map: {args.csv} has no rows")

    scale = args.pixels_per_bin
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = worst[row][column]
            px = (96, 96, 96) if value is None else colour(value / args.scale_mv)
            line.extend([px] * scale)
        pixels.extend([line] * scale)
    write_png(args.out, pixels)
    peak = max(v for r in worst for v in r if v is not None)
    print(f"drop_map: {count} pins, worst {peak:.1f} mV on {args.net}, scale 0 to {args.scale_mv:.0f} mV, "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
