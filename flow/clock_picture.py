#!/usr/bin/env python3
"""Picture of the core_clk tree from flow/clock_map.tcl's lines: one line
from each driver to each of its loads, coloured by the driver's level."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from place_picture import write_png  # noqa: E402

BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (70, 80, 100)
REGISTER = (196, 196, 196)
MACRO_PIN = (255, 210, 0)

# Trunk and H-tree levels in strong colours, repeated if the tree is deeper
TREE_COLOURS = [
    (0, 0, 0),
    (215, 25, 28),
    (240, 120, 0),
    (30, 140, 40),
    (20, 80, 220),
    (150, 40, 170),
    (0, 150, 160),
]

# Cluster and leaf levels, the two deepest, kept pale so that the branches
# above them stay readable
LEAF_COLOURS = [(185, 200, 235), (230, 195, 150)]

FIELDS = {"die": 4, "core": 4, "notch": 4, "macro": 4, "edge": 5, "leaf": 2, "macro_pin": 2}


def read_map(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as problem:
        sys.exit(f"clock_picture: cannot read {path}: {problem}")

    items = {kind: [] for kind in FIELDS}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind not in FIELDS or len(fields) != FIELDS[kind] + 1:
                raise ValueError
            values = [float(value) for value in fields[1:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
            if kind == "edge":
                values[0] = int(fields[1])
                if values[0] < 0:
                    raise ValueError
        except ValueError:
            sys.exit(f"clock_picture: {path}:{number}: cannot read '{line.strip()}'")
        items[kind].append(values)
    for kind in ("die", "core", "notch", "edge"):
        if not items[kind]:
            sys.exit(f"clock_picture: {path} holds no {kind} line")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map")
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    items = read_map(args.map)
    die_left, die_bottom, die_right, die_top = items["die"][0]
    scale = args.width / (die_right - die_left)
    width = args.width
    height = int(round((die_top - die_bottom) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def point(x, y):
        return int((x - die_left) * scale), int((die_top - y) * scale)

    def plot(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column + 1) * 3] = bytes(colour)

    def fill(box, colour):
        left, top = point(box[0], box[3])
        right, bottom = point(box[2], box[1])
        left, right = max(left, 0), min(max(right, left + 1), width)
        top, bottom = max(top, 0), min(max(bottom, top + 1), height)
        for row in range(top, bottom):
            pixels[(row * width + left) * 3:(row * width + right) * 3] = bytes(colour) * (right - left)

    def draw_line(start, end, colour):
        (x0, y0), (x1, y1) = start, end
        dx, dy = abs(x1 - x0), -abs(y1 - y0)
        step_x, step_y = (1 if x1 > x0 else -1), (1 if y1 > y0 else -1)
        error = dx + dy
        while True:
            plot(x0, y0, colour)
            if (x0, y0) == (x1, y1):
                return
            doubled = 2 * error
            if doubled >= dy:
                error += dy
                x0 += step_x
            if doubled <= dx:
                error += dx
                y0 += step_y

    fill(items["core"][0], CORE)
    fill(items["notch"][0], BACKGROUND)
    for box in items["macro"]:
        fill(box, MACRO)
    for x, y in items["leaf"]:
        plot(*point(x, y), REGISTER)

    deepest = max(edge[0] for edge in items["edge"])

    def level_colour(level):
        if level > deepest - len(LEAF_COLOURS):
            return LEAF_COLOURS[deepest - level]
        return TREE_COLOURS[level % len(TREE_COLOURS)]

    # Deepest level first, so that every level is drawn over the ones below it
    for edge in sorted(items["edge"], key=lambda edge: -edge[0]):
        draw_line(point(edge[1], edge[2]), point(edge[3], edge[4]), level_colour(edge[0]))
    for x, y in items["macro_pin"]:
        column, row = point(x, y)
        for offset_x in (-1, 0, 1):
            for offset_y in (-1, 0, 1):
                plot(column + offset_x, row + offset_y, MACRO_PIN)

    write_png(args.output, width, height, pixels)
    print(f"clock_picture: {args.output}, {len(items['edge'])} edges over {deepest + 1} levels, "
          f"{len(items['leaf'])} registers, {len(items['macro_pin'])} macro clock pins")


if __name__ == "__main__":
    main()
