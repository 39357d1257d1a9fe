#!/usr/bin/env python3
"""Draw a rail's static drop from the sign-off run's node voltages.

Usage: drop_map.py VOLTAGE_CSV NET SUPPLY_V OUT_PNG

Each pixel is one bin of the die and shows the worst drop of the nodes in it,
from no drop (dark blue) to the worst (yellow). A bin without a node stays
black. A rail whose nodes sit near 0 V is a ground, and its drop is the
voltage itself.
"""
import csv
import sys

import numpy
from PIL import Image, ImageDraw

BIN_UM = 1.0
SCALE = 2


def fail(message):
    sys.exit(f"drop_map.py: {message}")


def ramp(value):
    stops = [(0.0, (20, 20, 110)), (0.35, (30, 140, 200)), (0.7, (120, 200, 80)), (1.0, (250, 230, 40))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main(argv):
    if len(argv) != 5:
        fail("usage: drop_map.py VOLTAGE_CSV NET SUPPLY_V OUT_PNG")
    path, net, supply, out = argv[1], argv[2], float(argv[3]), argv[4]
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{path} has no node table")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}:{line} is not a node")
            points.append((x, y, volts))
    if not points:
        fail(f"{path} holds no node")
    ground = numpy.median([p[2] for p in points]) < supply / 2
    points = [(x, y, volts if ground else supply - volts) for x, y, volts in points]

    width = int(max(p[0] for p in points) / BIN_UM) + 1
    height = int(max(p[1] for p in points) / BIN_UM) + 1
    grid = numpy.full((height, width), -1.0)
    for x, y, drop in points:
        column, row = int(x / BIN_UM), int(y / BIN_UM)
        grid[row, column] = max(grid[row, column], drop)
    worst = grid.max()
    if worst <= 0:
        fail(f"{path} shows no drop")

    image = Image.new("RGB", (width * SCALE, height * SCALE + 24), (0, 0, 0))
    pixels = image.load()
    for row in range(height):
        for column in range(width):
            if grid[row, column] >= 0:
                colour = ramp(grid[row, column] / worst)
                for dy in range(SCALE):
                    for dx in range(SCALE):
                        pixels[column * SCALE + dx, (height - 1 - row) * SCALE + dy] = colour
    draw = ImageDraw.Draw(image)
    draw.text((4, height * SCALE + 6), f"{net}: worst drop {worst * 1000:.1f} mV "
              f"({100 * worst / supply:.2f}% of {supply:.2f} V), {len(points)} nodes",
              fill=(255, 255, 255))
    image.save(out)
    print(f"{net}: worst drop {worst * 1000:.1f} mV, {len(points)} nodes, {out}")


if __name__ == "__main__":
    main(sys.argv)
