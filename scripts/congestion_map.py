#!/usr/bin/env python3
"""Routing congestion map of a layout from its global route guides."""

import argparse
import re
import struct
import sys
import zlib


def say(text):
    print(f"congestion_map: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_def(path):
    """Return the die box and the track pitch and direction of each layer, in microns."""
    units = None
    die = None
    tracks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, step, layer = match.groups()
                # Tracks at fixed X run vertically
                direction = "vertical" if axis == "X" else "horizontal"
                tracks.setdefault(layer, {})[direction] = int(step)
    if units is None or die is None or not tracks:
        fail(f"{path} has no UNITS, DIEAREA or TRACKS ahead of its components")
    die = [value / units for value in die]
    return units, die, tracks


def read_guides(path, units, layers):
    """Yield (layer, x1, y1, x2, y2) of every guide on the given layers, in microns."""
    count = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in layers:
                continue
            x1, y1, x2, y2 = (int(value) / units for value in fields[:4])
            count += 1
            yield fields[4], x1, y1, x2, y2
    if count == 0:
        fail(f"{path} holds no guides on {', '.join(layers)}")


def spans(low, high, origin, size):
    """Yield (bin, length) for each bin of the given size that the interval low to high crosses."""
    position = low
    while position < high:
        index = int((position - origin) / size)
        length = min(high, origin + (index + 1) * size) - position
        yield index, length
        position += max(length, 1e-6)


def write_png(path, width, height, pixels):
    """Write rows of (r, g, b) tuples as an 8-bit RGB PNG."""
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(share):
    """Blue through green and yellow to red, from no use to full use of the tracks."""
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (20, 30, 90)), (0.4, (40, 160, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--vertical", default="M1 M3 M5 M7", help="layers routed north to south")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in microns")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    layers = arguments.layers.split()
    vertical_layers = set(arguments.vertical.split())
    units, die, tracks = read_def(arguments.def_file)
    for layer in layers:
        direction = "vertical" if layer in vertical_layers else "horizontal"
        if direction not in tracks.get(layer, {}):
            fail(f"no {direction} tracks for {layer} in {arguments.def_file}")
    x_low, y_low, x_high, y_high = die
    size = arguments.bin
    columns = int((x_high - x_low) / size) + 1
    rows = int((y_high - y_low) / size) + 1
    say(f"die {x_high - x_low:.1f} x {y_high - y_low:.1f} um in {columns} x {rows} bins of {size} um")

    # Add up the guide length along each layer's tracks in every bin
    used = {layer: [[0.0] * columns for _ in range(rows)] for layer in layers}
    for layer, x1, y1, x2, y2 in read_guides(arguments.guides, units, set(layers)):
        if layer in vertical_layers:
            column = int(((x1 + x2) / 2 - x_low) / size)
            pieces = [(row, column, length) for row, length in spans(y1, y2, y_low, size)]
        else:
            row = int(((y1 + y2) / 2 - y_low) / size)
            pieces = [(row, column, length) for column, length in spans(x1, x2, x_low, size)]
        for row, column, length in pieces:
            if 0 <= row < rows and 0 <= column < columns:
                used[layer][row][column] += length

    # Share of each bin's track length that the guides take, on the fullest layer
    capacity = {}
    for layer in layers:
        pitch = tracks[layer]["vertical" if layer in vertical_layers else "horizontal"] / units
        capacity[layer] = size / pitch * size
    worst = [[0.0] * columns for _ in range(rows)]
    summary = []
    for layer in layers:
        total = sum(sum(row) for row in used[layer])
        summary.append(f"{layer} {100.0 * total / (capacity[layer] * rows * columns):.1f}%")
        for row in range(rows):
            for column in range(columns):
                worst[row][column] = max(worst[row][column], used[layer][row][column] / capacity[layer])
    say("guide length over track length of the die: " + ", ".join(summary))
    full = sum(1 for row in worst for share in row if share >= 0.9)
    say(f"bins at 90% or more on their fullest layer: {full} of {rows * columns}")

    # Draw north up, each bin as a square of pixels
    scale = arguments.scale
    pixels = []
    for row in reversed(range(rows)):
        line = [colour(worst[row][column]) for column in range(columns) for _ in range(scale)]
        pixels.extend([line] * scale)
    write_png(arguments.png, columns * scale, rows * scale, pixels)
    say(f"wrote {arguments.png}")


if __name__ == "__main__":
    main()
