#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                          + chunk(b"IEND", b""))


def colour(fraction):
    # Dark blue through green and yellow to red
    stops = np.array([[20, 20, 90], [30, 110, 200], [40, 180, 80], [240, 220, 40], [220, 30, 30]], float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description="Picture of one supply net's static drop from sign-off's node voltages.")
    parser.add_argument("voltage_csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its outline and macros")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: its drop is its voltage")
    parser.add_argument("--scale", type=float, help="drop in % at full red; default the worst drop")
    parser.add_argument("--bumps", help="bump map CSV, drawn as white squares for this net and grey for the other")
    parser.add_argument("--net", default="VDD", help="the net's name in the bump map")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros to outline")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    columns = int(np.ceil(width / args.pixel))
    rows = int(np.ceil(height / args.pixel))

    # DROP AT EACH PIXEL
    drop = np.full((rows, columns), np.nan)
    count = 0
    with open(args.voltage_csv) as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map.py: unreadable row in {args.voltage_csv}: {row}")
            value = 100 * (volts if args.ground else args.supply - volts) / args.supply
            column = min(columns - 1, int(x / args.pixel))
            line = min(rows - 1, int(y / args.pixel))
            if np.isnan(drop[line, column]) or value > drop[line, column]:
                drop[line, column] = value
            count += 1
    if not count:
        sys.exit(f"ir_map.py: {args.voltage_csv} has no node")
    worst = np.nanmax(drop)
    scale = args.scale or worst

    # Empty pixels take the worst of their neighbours, so that rows of cells read as areas.
    filled = drop.copy()
    for _ in range(3):
        padded = np.pad(filled, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            best = np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0)
        best[np.isinf(best)] = np.nan
        filled = np.where(np.isnan(filled), best, filled)
    image = colour(np.nan_to_num(filled, nan=0) / scale)
    image[np.isnan(filled)] = (0, 0, 0)

    # MACROS AND BUMPS
    def frame(x0, y0, x1, y1, shade):
        c0, c1 = int(x0 / args.pixel), min(columns - 1, int(x1 / args.pixel))
        r0, r1 = int(y0 / args.pixel), min(rows - 1, int(y1 / args.pixel))
        image[r0:r1 + 1, [c0, c1]] = shade
        image[[r0, r1], c0:c1 + 1] = shade

    sizes = {}
    for lef in args.lef:
        for name, w, h in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), re.S | re.M):
            sizes[name] = (float(w), float(h))
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes and not re.match(r"(ack_slice|fakeram|fakeregfile)", master):
            continue
        if master not in sizes:
            sys.exit(f"ir_map.py: no LEF gives the size of {master}")
        size = sizes[master]
        w, h = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        frame(int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h, (255, 255, 255))
    if args.bumps:
        for row in csv.DictReader(line for line in open(args.bumps) if not line.startswith("#")):
            x, y = float(row["x_um"]), float(row["y_um"])
            shade = (255, 255, 255) if row["net"] == args.net else (120, 120, 120)
            frame(x - 8, y - 8, x + 8, y + 8, shade)

    image = image[::-1]
    repeat = max(1, int(round(2 / args.pixel)))
    image = image.repeat(repeat, axis=0).repeat(repeat, axis=1)

    # Colour bar along the bottom
    bar = colour(np.linspace(0, 1, image.shape[1]))[None, :, :].repeat(12, axis=0)
    write_png(args.out, np.ascontiguousarray(np.concatenate([image, np.zeros((4, image.shape[1], 3), np.uint8), bar])))
    print(f"ir_map.py: {args.net} worst {worst:.3f}% of {args.supply} V from {count} nodes; full red is {scale:.3f}%")


if __name__ == "__main__":
    main()
