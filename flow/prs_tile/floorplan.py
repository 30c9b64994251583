#!/usr/bin/env python3
"""prs_tile die size"""

import argparse
import math
import re
import sys
from collections import Counter

# placement grid: rows are 0.27 um, the widths share the 0.054 um site and
# the 0.036 um (M3) and 0.048 um (M5) pin tracks
ROW_PAIR = 0.54
COLUMN = 0.432

# Growth of the cell area from the synthesized netlist, measured on the tile.
# To detailed placement it is 1.20: scan twins 1.109, then repair, output
# buffers and the scan_en tree 1.077, then taps 1.007. The clock tree and
# the hold repair behind it and on the global routes add 1.05 more.
PLACE_GROWTH = 1.20
TREE_GROWTH = 1.05

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def read_cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def count_cells(netlist):
    counts = Counter()
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    return counts


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def round_near(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="after detailed placement")
    parser.add_argument("--aspect", type=float, required=True, help="die width over height")
    parser.add_argument("--margin", type=float, required=True, help="die edge to core, um")
    parser.add_argument("--pin-channel", type=float, default=0.0, help="more room along the pin edge, um")
    parser.add_argument("--scan-map", default="", help="pairs of flop and scan twin")
    parser.add_argument("--report")
    args = parser.parse_args()

    sizes = read_cell_sizes(args.lef)
    counts = count_cells(args.netlist)
    unknown = sorted(set(counts) - set(sizes))
    if unknown:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(unknown)}")

    # synthesized area, and the area once every flop has its scan twin
    area = sum(sizes[cell] * count for cell, count in counts.items())
    twins = dict(zip(*[iter(args.scan_map.split())] * 2))
    scan_area = 0.0
    for cell, count in counts.items():
        base, _, flavour = cell.partition("_")
        twin = f"{twins[base]}_{flavour}" if base in twins else cell
        scan_area += sizes[twin] * count

    # Die of the given aspect on the row and pin-track grid, with the core
    # nearest the area that gives the target utilization once placed. The
    # aspect holds for the die, so the core is a little wider than that.
    placed_area = area * PLACE_GROWTH
    target_core = placed_area / args.utilization
    rim_x = 2 * args.margin
    rim_y = 2 * args.margin + args.pin_channel
    best = None
    guess = math.sqrt(target_core / args.aspect)
    for rows in range(int(guess / ROW_PAIR) - 20, int(guess / ROW_PAIR) + 20):
        core_height = rows * ROW_PAIR
        die_height = core_height + rim_y
        core_width = args.aspect * die_height - rim_x
        columns = round(core_width / COLUMN)
        if columns <= 0 or abs(columns * COLUMN - core_width) > 1e-6:
            continue
        miss = abs(core_width * core_height - target_core)
        if best is None or miss < best[0]:
            best = (miss, columns * COLUMN, core_height)
    if best is None:
        sys.exit(f"floorplan.py: no die of aspect {args.aspect} fits the row and track grid")
    _, core_width, core_height = best
    die_width = core_width + rim_x
    die_height = core_height + rim_y

    flops = sum(count for cell, count in counts.items() if cell.startswith("DFF"))
    core = core_width * core_height
    lines = [
        f"cells            {sum(counts.values())}",
        f"flops            {flops}",
        f"cell area        {area:.1f} um2",
        f"core             {core_width:.3f} x {core_height:.3f} um ({core:.1f} um2)",
        f"die              {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.1f} um2, "
        f"aspect {die_width / die_height:.3f})",
        f"utilization      {100 * area / core:.1f} % synthesized",
        f"                 {100 * scan_area / core:.1f} % with scan twins ({scan_area:.1f} um2)",
        f"                 {100 * placed_area / core:.1f} % placed, expected (growth {PLACE_GROWTH})",
        f"                 {100 * placed_area * TREE_GROWTH / core:.1f} % after the clock tree, expected",
    ]
    report = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as out:
            out.write(report)
    print(report, end="")

    margin = args.margin
    bottom = margin + args.pin_channel
    print(f"DIE_AREA 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"CORE_AREA {margin:.3f} {bottom:.3f} {margin + core_width:.3f} {bottom + core_height:.3f}")


if __name__ == "__main__":
    main()
