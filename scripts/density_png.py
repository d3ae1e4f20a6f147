import argparse
import csv
import struct
import sys
import zlib


# Bins under macros are grey, and density runs from dark blue (0) through green and yellow
# to red (1.0 and over).
def colour(density):
    if density < 0:
        return (96, 96, 96)
    d = max(0.0, min(1.0, density))
    stops = [(0.0, (20, 20, 120)), (0.4, (30, 140, 220)), (0.6, (40, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (d0, c0), (d1, c1) in zip(stops, stops[1:]):
        if d <= d1:
            t = (d - d0) / (d1 - d0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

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
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()
    bins = {}
    with open(args.csv) as handle:
        for row in csv.DictReader(handle):
            bins[(float(row["x_um"]), float(row["y_um"]))] = float(row["density"])
    if not bins:
        print(f"FAIL input: {args.csv} holds no bins")
        return 1
    xs = sorted({x for x, _ in bins})
    ys = sorted({y for _, y in bins}, reverse=True)
    # one bin to a square of scale pixels, north up
    pixels = []
    for y in ys:
        line = []
        for x in xs:
            line.extend([colour(bins[(x, y)])] * args.scale)
        pixels.extend([line] * args.scale)
    write_png(args.png, len(xs) * args.scale, len(ys) * args.scale, pixels)
    free = sorted(d for d in bins.values() if d >= 0)
    over = lambda limit: 100.0 * sum(d > limit for d in free) / len(free)
    print(f"bins {len(free)} outside macros, mean {sum(free) / len(free):.3f}, "
          f"median {free[len(free) // 2]:.3f}, max {free[-1]:.3f}, "
          f"over 0.8 {over(0.8):.1f}%, over 0.9 {over(0.9):.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
