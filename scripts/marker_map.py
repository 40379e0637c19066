"""Map of the detailed router's markers: where the violations of a route lie.

Reads the router's report (-output_drc, REPORTS_DIR/5_route_drc.rpt), counts the markers in
square tiles over the die and writes a PNG (white none, then yellow to red to black as the count
grows, one pixel block a tile) and a text summary: markers by layer, the tiles with the most, and
the share in each horizontal band of the die.

    python3 scripts/marker_map.py REPORT WIDTH_UM HEIGHT_UM OUT.png [TILE_UM]

Fails on a report with no markers or with a line it cannot read.
"""
import re
import struct
import sys
import zlib
from collections import Counter


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(count, top):
    if count == 0:
        return (255, 255, 255)
    level = min(1.0, count / top)
    if level < 0.5:
        return (255, int(255 - 255 * level * 2 * 0.6), 0)
    return (int(255 - 200 * (level - 0.5) * 2), int(153 * (1 - (level - 0.5) * 2)), 0)


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    report, width, height, png = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    tile = float(sys.argv[5]) if len(sys.argv) == 6 else 5.0
    box = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    columns, rows = int(width // tile) + 1, int(height // tile) + 1
    grid = [0] * (columns * rows)
    layers = Counter()
    kinds = Counter()
    kind = None
    markers = 0
    with open(report) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.lstrip().startswith("srcs:") or line.lstrip().startswith("comment:"):
                continue
            elif line.lstrip().startswith("bbox"):
                match = box.match(line)
                if not match or kind is None:
                    sys.exit(f"marker map: FAIL, line {number} not read: {line.strip()}")
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                column = min(columns - 1, max(0, int(x // tile)))
                row = min(rows - 1, max(0, int(y // tile)))
                grid[row * columns + column] += 1
                layers[match.group(5)] += 1
                kinds[kind] += 1
                markers += 1
                kind = None
            elif line.strip():
                sys.exit(f"marker map: FAIL, line {number} not read: {line.strip()}")
    if markers == 0:
        sys.exit("marker map: FAIL, no markers read")

    scale = 6
    top = max(sorted(grid)[int(len(grid) * 0.99)], 1)
    pixels = bytearray()
    for py in range(rows * scale):
        row = rows - 1 - py // scale
        for px in range(columns * scale):
            pixels.extend(colour(grid[row * columns + px // scale], top))
    write_png(png, pixels, columns * scale, rows * scale)

    print(f"marker map: {markers} markers in {tile:g} um tiles, {columns} x {rows}; colour full at {top}")
    print("by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(layers.items())))
    print("by type: " + ", ".join(f"{name} {count}" for name, count in kinds.most_common()))
    bands = 8
    for band in range(bands - 1, -1, -1):
        low, high = height * band / bands, height * (band + 1) / bands
        count = sum(grid[r * columns + c] for r in range(rows) for c in range(columns)
                    if low <= (r + 0.5) * tile < high)
        print(f"y {low:6.1f} to {high:6.1f} um: {count:6d} ({100.0 * count / markers:4.1f}%)")
    worst = sorted(range(len(grid)), key=lambda i: -grid[i])[:10]
    print("densest tiles (x, y of lower left corner, markers): " + "; ".join(
        f"{(i % columns) * tile:g}, {(i // columns) * tile:g}: {grid[i]}" for i in worst))


if __name__ == "__main__":
    main()
