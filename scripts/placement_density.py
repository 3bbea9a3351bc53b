#!/usr/bin/env python3
"""Draw the occupied sites of a nextpnr --placed-svg file as a small density picture."""
import argparse
import collections
import re
import struct
import zlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svg", help="file written by nextpnr-ecp5 --placed-svg")
    parser.add_argument("png")
    args = parser.parse_args()

    # nextpnr draws every site in a 50-unit tile and outlines the occupied ones in red
    occupied = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)"[^>]*stroke="#FF3030"')
    counts = collections.Counter()
    for line in open(args.svg):
        match = occupied.match(line)
        if match:
            counts[(int(float(match.group(1)) // 50), int(float(match.group(2)) // 50))] += 1
    if not counts:
        raise SystemExit("no occupied site found in " + args.svg)

    width, height, scale = 128, 97, 4
    busiest = max(counts.values())
    image = [[(255, 255, 255)] * (width * scale) for _ in range(height * scale)]
    for (x, y), count in counts.items():
        level = int(255 * (1 - count / busiest))
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                if y * scale + dy < height * scale and x * scale + dx < width * scale:
                    image[y * scale + dy][x * scale + dx] = (level, level, level)

    raw = b"".join(b"\0" + bytes(c for pixel in row for c in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(args.png, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))
    print(f"{sum(counts.values())} occupied sites in {len(counts)} tiles")


if __name__ == "__main__":
    main()
