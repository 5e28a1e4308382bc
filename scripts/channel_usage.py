#!/usr/bin/env python3
"""Global-route track usage in the band between the two SRAM rows (channel A)."""
import re
import sys

PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}


def macro_rows(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, height in re.findall(r"MACRO (\S+).*?SIZE [\d.]+ BY ([\d.]+)", text, re.S):
            sizes[name] = float(height)
    units = None
    places = []
    for line in open(def_path):
        if units is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        found = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            places.append((found.group(2), int(found.group(4))))
    if units is None or not places:
        sys.exit("channel_usage: no units or no SRAM placements in " + def_path)
    upper = max(y for _, y in places)
    lower = [(master, y) for master, y in places if y != upper]
    if not lower:
        sys.exit("channel_usage: all SRAMs stand in one row")
    return units, max(y + round(sizes[master] * units) for master, y in lower), upper


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: channel_usage.py DEF GUIDE LEF...")
    def_path, guide_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    units, bottom, top = macro_rows(def_path, lef_paths)
    demand = {layer: 0.0 for layer in PITCH_UM}
    left = None
    right = None
    for line in open(guide_path):
        fields = line.split()
        if len(fields) != 5 or fields[4] not in PITCH_UM:
            continue
        x1, y1, x2, y2 = map(int, fields[:4])
        left = x1 if left is None else min(left, x1)
        right = x2 if right is None else max(right, x2)
        y_low = max(y1, bottom)
        y_high = min(y2, top)
        if y_high <= y_low:
            continue
        layer = fields[4]
        if layer in VERTICAL:
            demand[layer] += (y_high - y_low) / units
        else:
            demand[layer] += (x2 - x1) / units * (y_high - y_low) / (y2 - y1)
    if left is None:
        sys.exit("channel_usage: no guides read from " + guide_path)
    width = (right - left) / units
    height = (top - bottom) / units
    print(f"channel A: y {bottom / units:.2f} to {top / units:.2f} um ({height:.1f} um), {width:.1f} um wide")
    print(f"{'layer':<8} {'demand (um)':>14} {'tracks x length (um)':>22} {'usage':>7}")
    for layer, pitch in PITCH_UM.items():
        if layer in VERTICAL:
            capacity = width / pitch * height
        else:
            capacity = height / pitch * width
        print(f"{layer:<8} {demand[layer]:14.0f} {capacity:22.0f} {100 * demand[layer] / capacity:6.1f}%")


if __name__ == "__main__":
    main()
