#!/usr/bin/env python3
# ============================================================================
# route_budget.py : cut budget and congestion map from global route guides
# ============================================================================
"""Usage: route_budget.py DEF GUIDES REPORT PICTURE

Counts the horizontal wires that cross each vertical cut of a block
against the horizontal tracks there, and draws the demand over capacity
of each tile as a picture.
"""

import re
import struct
import sys
import zlib

import numpy as np

# Horizontal layers with their track pitch in um
HORIZONTAL = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
VERTICAL = {"M3": 0.036, "M5": 0.048}
# Layers that a macro blocks, from the SRAM views
MACRO_BLOCKS = {"M1", "M2", "M3", "M4"}
# Share of M6 tracks left by the power straps: two straps of 0.288 um and
# their spacing every 10.8 um
M6_FREE = 1.0 - 2 * (0.288 + 0.064) / 10.8
# Share of M2 tracks left by the rails, two of seven per row
M2_FREE = 5.0 / 7.0
TILE = 5.4


def read_def(path):
    units, die, macros = 1000, None, []
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0),
             "fakeram7_256x32": (8.36, 42.0)}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                found = re.match(r"\s*- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", line)
                if found:
                    width, height = sizes[found.group(2)]
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    return units, die, macros


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def read_guides(path, units):
    """Wire pieces of each net, with a net's overlapping boxes on one track
    line joined, so that a wire counts once."""
    boxes, pieces = [], {}

    def flush():
        for (layer, across), spans in pieces.items():
            for low, high in merge(spans):
                if layer in HORIZONTAL:
                    boxes.append((low, across, high, across, layer))
                else:
                    boxes.append((across, low, across, high, layer))
        pieces.clear()

    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 1 and parts[0] not in "()":
                flush()
            elif len(parts) == 5 and (parts[4] in HORIZONTAL or parts[4] in VERTICAL):
                x1, y1, x2, y2 = (int(n) / units for n in parts[:4])
                if parts[4] in HORIZONTAL:
                    pieces.setdefault((parts[4], (y1 + y2) / 2), []).append((x1, x2))
                else:
                    pieces.setdefault((parts[4], (x1 + x2) / 2), []).append((y1, y2))
    flush()
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    def_path, guide_path, report_path, picture_path = sys.argv[1:5]
    units, (die_width, die_height), macros = read_def(def_path)
    boxes = read_guides(guide_path, units)

    # Macro cover of each cut and tile
    columns = int(np.ceil(die_width / TILE))
    rows = int(np.ceil(die_height / TILE))
    covered = np.zeros((rows, columns))
    for x1, y1, x2, y2 in macros:
        for row in range(rows):
            for column in range(columns):
                left, bottom = column * TILE, row * TILE
                dx = max(0.0, min(x2, left + TILE) - max(x1, left))
                dy = max(0.0, min(y2, bottom + TILE) - max(y1, bottom))
                covered[row, column] += dx * dy / (TILE * TILE)
    covered = np.minimum(covered, 1.0)

    # Demand in tracks through each tile, by direction
    demand_h = np.zeros((rows, columns))
    demand_v = np.zeros((rows, columns))
    cuts = np.arange(TILE, die_width, TILE)
    crossing = np.zeros(len(cuts))
    for x1, y1, x2, y2, layer in boxes:
        row = min(rows - 1, int(((y1 + y2) / 2) / TILE))
        column = min(columns - 1, int(((x1 + x2) / 2) / TILE))
        if layer in HORIZONTAL:
            first, last = int(x1 / TILE), min(columns - 1, int(x2 / TILE))
            for tile in range(first, last + 1):
                left = tile * TILE
                demand_h[row, tile] += max(0.0, min(x2, left + TILE) - max(x1, left)) / TILE
            crossing[(cuts > x1) & (cuts < x2)] += 1
        else:
            first, last = int(y1 / TILE), min(rows - 1, int(y2 / TILE))
            for tile in range(first, last + 1):
                bottom = tile * TILE
                demand_v[tile, column] += max(0.0, min(y2, bottom + TILE) - max(y1, bottom)) / TILE

    # Capacity in tracks through each tile
    open_share = 1.0 - covered
    capacity_h = TILE * (open_share * (M2_FREE / HORIZONTAL["M2"] + 1 / HORIZONTAL["M4"])
                         + M6_FREE / HORIZONTAL["M6"])
    capacity_v = TILE * (open_share / VERTICAL["M3"] + 1 / VERTICAL["M5"])
    load = np.maximum(demand_h / capacity_h, demand_v / capacity_v)

    # Supply at each cut, from the tiles it passes
    supply = np.array([capacity_h[:, min(columns - 1, int(x / TILE))].sum() for x in cuts])
    m6_supply = die_height * M6_FREE / HORIZONTAL["M6"]

    worst = int(np.argmax(crossing / supply))
    with open(report_path, "w") as report:
        report.write("Cut budget of the horizontal wires across the block\n\n")
        report.write(f"M6 tracks after the straps       {m6_supply:8.0f}\n")
        report.write(f"busiest cut at x                 {cuts[worst]:8.1f} um\n")
        report.write(f"wires across it                  {crossing[worst]:8.0f}\n")
        report.write(f"horizontal tracks there          {supply[worst]:8.0f}\n")
        report.write(f"share used                       {100 * crossing[worst] / supply[worst]:8.1f} %\n")
        report.write(f"tiles over 100% / 90%            {int((load > 1).sum()):8d} / {int((load > 0.9).sum())}\n")
        report.write(f"tiles in all                     {load.size:8d}\n\n")
        report.write("x_um wires tracks share_pct\n")
        for x, wires, tracks in zip(cuts, crossing, supply):
            report.write(f"{x:7.1f} {wires:6.0f} {tracks:7.0f} {100 * wires / tracks:6.1f}\n")

    # Picture: blue under half, green to yellow to red at and over 100%
    scale = 8
    share = np.clip(load, 0, 1.2) / 1.2
    image = np.zeros((rows, columns, 3), dtype=np.uint8)
    image[..., 0] = np.clip(510 * share - 128, 0, 255)
    image[..., 1] = np.clip(255 - 400 * np.abs(share - 0.55), 0, 255)
    image[..., 2] = np.clip(255 - 510 * share, 0, 255)
    image[covered > 0.5] //= 2
    image = image[::-1].repeat(scale, axis=0).repeat(scale, axis=1)
    write_png(picture_path, image)


if __name__ == "__main__":
    main()
