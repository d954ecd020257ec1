#!/usr/bin/env python3
"""Maps of a layout in square tiles: cell area, clock cells, leaf pads, hold
buffers and, given the detailed router's report (-output_drc), violations.

Usage: tile_map.py CELLS [DRC_REPORT] [--tile UM] [--x0 UM --x1 UM --y0 UM --y1 UM]

CELLS is the output of scripts/tile_cells.tcl. A line of either file that
does not parse stops the script with an error, and so does an empty file.
"""
import argparse
import collections
import re
import sys


def read_cells(path, tile):
    tiles = collections.defaultdict(collections.Counter)
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected x y area kind master, got {line.strip()!r}")
            try:
                x, y, area = (float(value) for value in fields[:3])
            except ValueError:
                sys.exit(f"{path}:{number}: not a number in {line.strip()!r}")
            key = (int(x // tile), int(y // tile))
            tiles[key]["area"] += area
            tiles[key][fields[3]] += 1
            count += 1
    if not count:
        sys.exit(f"{path}: no cells")
    return tiles


def read_violations(path, tile):
    text = open(path).read()
    blocks = text.split("violation type:")[1:]
    if not blocks and text.strip():
        sys.exit(f"{path}: no violation entries in a report that is not empty")
    tiles = collections.Counter()
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    for block in blocks:
        match = pattern.search(block)
        if not match:
            sys.exit(f"{path}: a violation without a bounding box: {block[:120]!r}")
        x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
        tiles[(int((x0 + x1) / 2 // tile), int((y0 + y1) / 2 // tile))] += 1
    return tiles, len(blocks)


def print_map(title, value, args):
    columns = range(int(args.x0 // args.tile), int(args.x1 // args.tile))
    rows = range(int(args.y1 // args.tile) - 1, int(args.y0 // args.tile) - 1, -1)
    print(title)
    print("  y\\x " + " ".join(f"{c * args.tile:4.0f}" for c in columns))
    for r in rows:
        print(f"{r * args.tile:6.0f} " + " ".join(f"{value((c, r)):4.0f}" for c in columns))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("drc", nargs="?")
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--x0", type=float, default=0.0)
    parser.add_argument("--x1", type=float, default=310.0)
    parser.add_argument("--y0", type=float, default=0.0)
    parser.add_argument("--y1", type=float, default=160.0)
    args = parser.parse_args()
    cells = read_cells(args.cells, args.tile)
    square = args.tile * args.tile
    print_map("cell area, % of the tile", lambda k: 100 * cells[k]["area"] / square, args)
    print_map("clock cells (tree buffers and gates)", lambda k: cells[k]["clock"], args)
    print_map("leaf pads", lambda k: cells[k]["clkpad"], args)
    print_map("hold buffers", lambda k: cells[k]["hold"], args)
    utilization = sorted((100 * c["area"] / square for c in cells.values()), reverse=True)
    print("fullest tiles, % of cell area: " + " ".join(f"{u:.0f}" for u in utilization[:10]))
    if args.drc:
        violations, total = read_violations(args.drc, args.tile)
        print_map("router violations", lambda k: violations[k], args)
        counts = sorted(violations.values(), reverse=True)
        print(f"violations: {total} in {len(counts)} tiles")
        for share in (0.5, 0.8):
            running = 0
            for index, count in enumerate(counts):
                running += count
                if running >= share * total:
                    print(f"{share:.0%} of the violations in {index + 1} tiles")
                    break
        for key, count in violations.most_common(8):
            print(f"  tile x {key[0] * args.tile:.0f} y {key[1] * args.tile:.0f}: {count} violations, "
                  f"{100 * cells[key]['area'] / square:.0f}% cell area, {cells[key]['clock']} clock cells, "
                  f"{cells[key]['clkpad']} pads")


if __name__ == "__main__":
    main()
