#!/usr/bin/env python3
"""Static IR drop map.

This script generates doc/ir_drop.png from the sign-off run's voltage tables:

    python3 scripts/ir_map.py [IR_FOLDER] [PNG]

IR_FOLDER holds VDD.voltage.csv and VSS.voltage.csv (build/signoff/full/ir by default). The picture
shows the drop of VDD on the left and the rise of VSS on the right, each binned in 1 um squares
and coloured from blue (no drop) to red (the largest drop of either net). A line that can't be
read stops the script with an error.
"""

import csv
import struct
import sys
import zlib

import numpy as np

DEFAULT_FOLDER = "build/signoff/full/ir"
DEFAULT_PNG = "doc/ir_drop.png"
BIN_UM = 1.0
GAP_PIXELS = 8


def read_net(path):
    points = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: unexpected header in {path}: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                sys.exit(f"ir_map: can't read line {number} of {path}: {row}")
    if not points:
        sys.exit(f"ir_map: no points in {path}")
    return np.array(points)


def drop_grid(points, supply, width, height):
    grid = np.zeros((height, width))
    columns = np.clip((points[:, 0] / BIN_UM).astype(int), 0, width - 1)
    rows = np.clip((points[:, 1] / BIN_UM).astype(int), 0, height - 1)
    drops = np.abs(supply - points[:, 2])
    np.maximum.at(grid, (rows, columns), drops)
    return grid


def colour(grid, largest):
    level = grid / largest if largest > 0 else grid
    red = np.clip(2.0 * level, 0.0, 1.0)
    blue = np.clip(2.0 * (1.0 - level), 0.0, 1.0)
    green = 1.0 - np.abs(2.0 * level - 1.0)
    image = np.stack([red, green, blue], axis=-1) * 255.0
    return np.flipud(image).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                      + chunk(b"IEND", b""))


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_FOLDER
    png = sys.argv[2] if len(sys.argv) > 2 else DEFAULT_PNG

    # Read both nets
    print(f"ir_map: reading {folder}")
    vdd = read_net(f"{folder}/VDD.voltage.csv")
    vss = read_net(f"{folder}/VSS.voltage.csv")
    supply = vdd[:, 2].max()

    # Bin the drops over the die
    width = int(max(vdd[:, 0].max(), vss[:, 0].max()) / BIN_UM) + 1
    height = int(max(vdd[:, 1].max(), vss[:, 1].max()) / BIN_UM) + 1
    vdd_grid = drop_grid(vdd, supply, width, height)
    vss_grid = drop_grid(vss, 0.0, width, height)
    largest = max(vdd_grid.max(), vss_grid.max())

    # Draw the two maps side by side
    gap = np.full((height, GAP_PIXELS, 3), 255, dtype=np.uint8)
    image = np.concatenate([colour(vdd_grid, largest), gap, colour(vss_grid, largest)], axis=1)
    image = np.repeat(np.repeat(image, 3, axis=0), 3, axis=1)
    write_png(png, image)
    print(f"ir_map: VDD drop up to {1000 * vdd_grid.max():.2f} mV, VSS rise up to {1000 * vss_grid.max():.2f} mV"
          f" of {supply:.3f} V; red is {1000 * largest:.2f} mV")
    print(f"ir_map: wrote {png}, {image.shape[1]} x {image.shape[0]} pixels")


if __name__ == "__main__":
    main()
