"""Draw the global router's congestion table (x0,y0,x1,y1,value %) as a PNG heat map.

Usage: congestion_png.py TABLE PNG
"""
import csv
import struct
import sys
import zlib

SCALE = 8  # pixels a gcell


def colour(percent):
    """Blue at 0%, through green and yellow, to red at 100% and over."""
    level = max(0.0, min(percent / 100.0, 1.0))
    stops = [(0.0, (20, 40, 120)), (0.4, (40, 170, 80)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return bytes(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


def main(table, picture):
    cells = []
    with open(table) as handle:
        for row in csv.DictReader(handle):
            cells.append([float(row[key]) for key in ("x0", "y0", "x1", "y1")] + [float(row["value (%)"])])
    if not cells:
        sys.exit(f"congestion_png: {table} has no gcells")
    step = min(cell[2] - cell[0] for cell in cells)
    columns = round(max(cell[2] for cell in cells) / step)
    lines = round(max(cell[3] for cell in cells) / step)
    grid = [[0.0] * columns for _ in range(lines)]
    for x0, y0, x1, y1, value in cells:
        grid[min(round(y0 / step), lines - 1)][min(round(x0 / step), columns - 1)] = value
    rows = []
    for line in reversed(grid):
        pixels = b"".join(colour(value) * SCALE for value in line)
        rows.extend([b"\x00" + pixels] * SCALE)
    width, height = columns * SCALE, lines * SCALE

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(picture, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
        handle.write(chunk(b"IEND", b""))
    hottest = max(cell[4] for cell in cells)
    print(f"congestion: {len(cells)} gcells, hottest {hottest:.0f}%, "
          f"{sum(cell[4] > 90 for cell in cells)} over 90%, picture {picture}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
