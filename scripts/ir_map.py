# ------------------------------------------------------------------
# ir_map.py   Picture of the static drop of one supply net
# ------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib


def read_points(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"ir_map: no points in {path}")
    return points


# Blue for no drop through green and yellow to red at the scale's end
def colour(share):
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb)
                   for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map of the static drop of a supply net")
    parser.add_argument("voltages", help="CSV of instance, terminal, layer, x, y and voltage")
    parser.add_argument("--supply", type=float, required=True, help="nominal voltage; 0 for a ground net")
    parser.add_argument("--scale", type=float, required=True, help="drop in mV at the red end")
    parser.add_argument("--bin", type=float, default=10.0, help="square bin in um")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    points = read_points(args.voltages)
    width_um = max(p[0] for p in points)
    height_um = max(p[1] for p in points)
    columns = int(width_um / args.bin) + 1
    rows = int(height_um / args.bin) + 1

    # Worst drop in each bin
    worst = {}
    for x, y, volts in points:
        drop = abs(volts - args.supply) * 1000.0
        key = (int(x / args.bin), int(y / args.bin))
        worst[key] = max(worst.get(key, 0.0), drop)

    pixels = []
    for row in range(rows - 1, -1, -1):
        for column in range(columns):
            drop = worst.get((column, row))
            pixels.append((0, 0, 0) if drop is None else colour(drop / args.scale))
    write_png(args.png, columns, rows, pixels)

    x, y, volts = max(points, key=lambda p: abs(p[2] - args.supply))
    print(f"IR map: {len(points)} points in {columns} x {rows} bins of {args.bin:g} um, "
          f"worst drop {abs(volts - args.supply) * 1000.0:.2f} mV at ({x:.1f}, {y:.1f}) um, "
          f"red at {args.scale:g} mV")


if __name__ == "__main__":
    main()
