#!/usr/bin/env python3
"""Print the pin map of the abstract as a reStructuredText table, buses
grouped into runs of bits that lie together on one edge."""

import argparse
import re
import sys

# bits of one bus farther apart than this along an edge start a new run
GAP_UM = 10.0
SIDES = ("west", "north", "east", "south")


def bits_text(bits):
    bits = sorted(bits)
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()

    with open(args.lef) as lef:
        text = lef.read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        sys.exit(f"pin_map: no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = re.search(r"LAYER (\S+)", body).group(1)
        x0, y0, x1, y1 = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups())
        if x0 == 0:
            side, position = "west", (y0 + y1) / 2
        elif x1 == width:
            side, position = "east", (y0 + y1) / 2
        elif y0 == 0:
            side, position = "south", (x0 + x1) / 2
        elif y1 == height:
            side, position = "north", (x0 + x1) / 2
        else:
            sys.exit(f"pin_map: {name} is on no edge")
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        pins.append((bus.group(1) if bus else name, int(bus.group(2)) if bus else None, side, layer, position))

    # runs of one bus on one edge and layer, split where the bits spread apart
    runs = []
    for key in sorted({(base, side, layer) for base, _, side, layer, _ in pins}):
        members = sorted((position, bit) for base, bit, side, layer, position in pins
                         if (base, side, layer) == key)
        group = [members[0]]
        for member in members[1:]:
            if member[0] - group[-1][0] > GAP_UM:
                runs.append((key, group))
                group = []
            group.append(member)
        runs.append((key, group))

    rows = []
    for (base, side, layer), group in runs:
        bits = [bit for _, bit in group if bit is not None]
        name = f"{base}[{bits_text(bits)}]" if bits else base
        low, high = group[0][0], group[-1][0]
        place = f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"
        axis = "y" if side in ("west", "east") else "x"
        rows.append((SIDES.index(side), low, name, side, layer, f"{axis} = {place}"))
    rows.sort()

    header = ("pins", "edge", "layer", "position, um")
    table = [header] + [row[2:] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
