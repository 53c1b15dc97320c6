#!/usr/bin/env python3
"""Cells of the ECO's layout that the release's layout does not have"""

import argparse
import re
import struct
import sys
import zlib

import numpy

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    names = {}
    places = {}
    die = None
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    current = match.group(1)
                    names[current] = match.group(2)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if place and current:
                    places[current] = (int(place.group(1)), int(place.group(2)))
    if not names or die is None:
        sys.exit(f"added cells: no components or die area in {path}")
    return names, places, die


# Draw the die with the partitions in grey and each added cell as a red dot
def draw(path, names, places, die, added, width):
    scale = width / die[0]
    height = int(die[1] * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for name, master in names.items():
        if master != "enc_part" or name not in places:
            continue
        x, y = places[name]
        x0, y0 = int(x * scale), int(y * scale)
        x1, y1 = int((x + 222050) * scale), int((y + 112590) * scale)
        image[height - y1:height - y0, x0:x1] = (200, 200, 200)
    for name in added:
        if name not in places:
            continue
        x, y = places[name]
        cx, cy = int(x * scale), height - 1 - int(y * scale)
        image[max(cy - 2, 0):cy + 3, max(cx - 2, 0):cx + 3] = (220, 0, 0)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release_def")
    parser.add_argument("eco_def")
    parser.add_argument("--out", required=True)
    parser.add_argument("--png", help="picture of the added cells over the partitions")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    release, _, _ = components(args.release_def)
    eco, places, die = components(args.eco_def)
    added = sorted(name for name, master in eco.items() if name not in release and not FILL.match(master))
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in added))
    print(f"added cells: {len(added)} cells in {args.eco_def} that {args.release_def} lacks, written to {args.out}")
    if args.png:
        draw(args.png, eco, places, die, added, args.width)
        print(f"added cells: picture {args.png}")


if __name__ == "__main__":
    main()
