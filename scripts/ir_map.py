#!/usr/bin/env python3
"""Static drop map from an OpenROAD voltage CSV, as a PNG of 2 um bins.

usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS OUT_PNG [GROUND]
Each bin shows the worst drop of the instance pins in it, from white (none)
through yellow to red at 5% of the supply. With GROUND the drop is the rise
above 0 V.
"""
import csv
import struct
import sys
import zlib


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, supply, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    ground = len(sys.argv) == 5
    step = 2.0
    worst = {}
    count = 0
    with open(source) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(x / step), int(y / step))
            worst[key] = max(worst.get(key, 0.0), drop)
            count += 1
    if not count:
        sys.exit(f"ir_map: no rows in {source}")
    width = max(key[0] for key in worst) + 1
    height = max(key[1] for key in worst) + 1
    scale = 0.05 * supply
    rows = []
    for j in reversed(range(height)):
        row = []
        for i in range(width):
            if (i, j) not in worst:
                row += [200, 200, 200]
                continue
            level = min(worst[(i, j)] / scale, 1.0)
            if level < 0.5:
                row += [255, 255, int(255 * (1 - 2 * level))]
            else:
                row += [255, int(255 * (2 - 2 * level)), 0]
        rows.append(row)
    png(target, width, height, rows)
    peak = max(worst.values())
    print(f"ir_map: {count} pins, worst {1000 * peak:.1f} mV ({100 * peak / supply:.2f}%), {width} x {height} bins of {step} um")


if __name__ == "__main__":
    main()
