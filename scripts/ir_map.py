#!/usr/bin/env python3
"""Drop map of one rail"""

import argparse
import csv
import struct
import zlib

import numpy as np


def write_png(path, rgb, comment):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(share):
    # blue through green and yellow to red
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 80], [255, 220, 0], [220, 0, 0]], dtype=float)
    position = np.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def read_drops(path, net, volts):
    points = []
    with open(path) as source:
        for row in csv.DictReader(source):
            voltage = float(row["Voltage"])
            drop = voltage if net == "VSS" else volts - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"FAIL: {path} holds no pin")
    return np.array(points)


def draw(data, volts, scale_pct, pixel, width, height):
    # take the worst pin in each pixel; pixels without a pin, the macros' inside among them, stay black
    worst = np.full((height, width), -1.0)
    columns = (data[:, 0] / pixel).astype(int)
    rows = (data[:, 1] / pixel).astype(int)
    np.maximum.at(worst, (rows, columns), data[:, 2])
    rgb = colour(100.0 * worst / volts / scale_pct)
    rgb[worst < 0] = 0
    return rgb[::-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", nargs="+", required=True, help="NET=FILE, a voltage file of the drop analysis")
    parser.add_argument("--volts", type=float, required=True, help="supply of the rails")
    parser.add_argument("--scale-pct", type=float, required=True, help="drop that the top colour stands for")
    parser.add_argument("--pixel", type=float, default=1.0, help="size of a pixel in um")
    parser.add_argument("--run", required=True, help="name of the run, kept in the picture")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rails = []
    for item in args.voltage:
        net, path = item.split("=", 1)
        print(f"ir map: reading {net} from {path}")
        rails.append((net, read_drops(path, net, args.volts)))
    width = int(max(np.ceil(data[:, 0].max() / args.pixel) for _, data in rails)) + 1
    height = int(max(np.ceil(data[:, 1].max() / args.pixel) for _, data in rails)) + 1

    # put the rails side by side, then a colour bar from no drop at the bottom to the scale at the top
    gap = np.zeros((height, 6, 3), dtype=np.uint8)
    parts = []
    for net, data in rails:
        parts += [draw(data, args.volts, args.scale_pct, args.pixel, width, height), gap]
        print(f"ir map: {net} worst {100.0 * data[:, 2].max() / args.volts:.2f}% of {args.volts} V")
    parts.append(colour(np.linspace(1.0, 0.0, height))[:, None, :].repeat(8, axis=1))
    image = np.concatenate(parts, axis=1).repeat(2, axis=0).repeat(2, axis=1)
    nets = " and ".join(net for net, _ in rails)
    write_png(args.out, image, f"Static drop of {nets} in run {args.run}, 0 to {args.scale_pct}% of {args.volts} V, "
              f"written by scripts/ir_map.py")
    print(f"ir map: scale 0 to {args.scale_pct}%, wrote {args.out}")


if __name__ == "__main__":
    main()
