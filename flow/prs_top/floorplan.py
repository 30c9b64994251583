#!/usr/bin/env python3
# Floorplan of prs_top

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import bumps  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048

# Tile origins lie on both the site grid and the M5 track grid, so that the
# tile's own pin tracks line up with the top's.
TILE_GRID = 0.432


def lef_size(path, macro):
    text = Path(path).read_text()
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not block:
        sys.exit(f"floorplan: no MACRO {macro} in {path}")
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1)).groups()
    return float(width), float(height)


def lef_pin_span(path, macro, prefix):
    text = Path(path).read_text()
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    xs = []
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", block.group(1), re.S):
        if name.startswith(prefix):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", body):
                xs.extend(float(v) for v in rect)
    if not xs:
        sys.exit(f"floorplan: no pin {prefix}* on {macro} in {path}")
    return min(xs), max(xs)


def up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def box(x0, y0, x1, y1):
    return [round(x0, 4), round(y0, 4), round(x1, 4), round(y1, 4)]


def plan(tile, sram, vector_span, spine_height, channel, margin, sram_strip, sram_east, middle_width, band_margin):
    tile_width, tile_height = tile
    sram_width, sram_height = sram

    core_x0 = up(margin, TILE_GRID)
    core_y0 = up(margin, ROW_HEIGHT)
    column_pitch = up(tile_width + channel, TILE_GRID)
    gap = round(column_pitch - tile_width, 4)
    if gap > 10.0:
        sys.exit(f"floorplan: channel {gap} um is over 10 um")

    # Stack the south row (MX), the spine and the north row (R0)
    spine_rows = math.ceil(round(spine_height / ROW_HEIGHT, 6))
    south_y = core_y0
    spine_y0 = up(south_y + tile_height, ROW_HEIGHT)
    spine_y1 = round(spine_y0 + spine_rows * ROW_HEIGHT, 4)
    north_y = spine_y1
    core_y1 = round(north_y + tile_height, 4)

    # Put the SRAM in the east column, in R0, in the middle of the spine, with
    # strips for its pins and hold buffers to the west and for cells to the
    # east. Its M4 pins can only be reached along M4's own direction, and its y
    # grid puts them on M4 tracks. The middle of the spine is a VDD bump row,
    # and the east strip brings the SRAM under the M9 straps of the die's
    # east-most VDD bump column: the SRAM draws a quarter of the top's power,
    # and flush with the east edge on the spine's south edge its supply
    # dropped 1.904% against 1.8% (signoff-top-4).
    east_x0 = round(core_x0 + 4 * column_pitch, 4)
    east_strip = up(sram_east, SITE_WIDTH)
    sram_x = up(east_x0 + sram_strip - east_strip, SITE_WIDTH)
    sram_y = up((spine_y0 + spine_y1 - sram_height) / 2, M4_PITCH)
    if sram_x < east_x0 + 3.0:
        sys.exit(f"floorplan: SRAM strips {sram_strip} and {sram_east} um leave no pin strip")
    if sram_y + sram_height > spine_y1:
        sys.exit(f"floorplan: SRAM height {sram_height} um is over the spine's {spine_y1 - spine_y0:.3f} um")
    core_x1 = round(sram_x + up(sram_width, SITE_WIDTH) + east_strip, 4)

    # Keep the spine's own register stages in a band along the middle of the
    # spine, clear of the rows in front of the tiles' pins
    band_y0 = up(spine_y0 + band_margin, ROW_HEIGHT)
    band_y1 = up(spine_y1 - band_margin, ROW_HEIGHT)

    # Centre the region of the mask path's spine registers on the channel
    # between columns 1 and 2
    middle_x = core_x0 + 2 * column_pitch - gap / 2
    middle_x0 = up(middle_x - middle_width / 2, SITE_WIDTH)
    middle_x1 = up(middle_x + middle_width / 2, SITE_WIDTH)
    middle = box(middle_x0, band_y0, middle_x1, band_y1)

    # Put each collector stage in front of its column's vector pins, clear of
    # the spine registers. The last one takes the collector register too, up
    # to the east column.
    columns = []
    for column in range(4):
        x0 = up(core_x0 + column * column_pitch + vector_span[0], SITE_WIDTH)
        x1 = up(core_x0 + column * column_pitch + vector_span[1], SITE_WIDTH)
        if column == 3:
            x1 = east_x0
        if x0 < middle_x1 and x1 > middle_x0:
            x0, x1 = (middle_x1, x1) if x0 >= middle_x0 else (x0, middle_x0)
        columns.append(box(x0, band_y0, x1, band_y1))

    die_x1 = up(core_x1 + margin, SITE_WIDTH)
    die_y1 = up(core_y1 + margin, ROW_HEIGHT)

    # Place tiles 0 to 3 in the north row and 4 to 7 below them
    tiles = []
    for index in range(8):
        column = index % 4
        x = round(core_x0 + column * column_pitch, 4)
        if index < 4:
            tiles.append((index, x, north_y, "R0"))
        else:
            tiles.append((index, x, south_y, "MX"))

    return {
        "die": box(0, 0, die_x1, die_y1),
        "core": box(core_x0, core_y0, core_x1, core_y1),
        "spine": box(core_x0, spine_y0, core_x1, spine_y1),
        "east_column": box(east_x0, core_y0, core_x1, core_y1),
        "sram": [round(sram_x, 4), round(sram_y, 4), "R0"],
        "sram_size": [sram_width, sram_height],
        "spine_middle": middle,
        "collector_columns": columns,
        "tile_size": [tile_width, tile_height],
        "tiles": tiles,
        "channel": gap,
        "spine_height": round(spine_y1 - spine_y0, 4),
    }


def write_make(path, floorplan):
    die = " ".join(f"{v:g}" for v in floorplan["die"])
    core = " ".join(f"{v:g}" for v in floorplan["core"])
    path.write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def write_tcl(path, floorplan, columns, rows):
    lines = []
    for key in ("die", "core", "spine", "east_column", "sram", "sram_size", "tile_size", "spine_middle"):
        value = floorplan[key]
        text = " ".join(str(v) for v in value) if isinstance(value, list) else str(value)
        lines.append(f"dict set ::prs_floorplan {key} {{{text}}}")
    for column, value in enumerate(floorplan["collector_columns"]):
        lines.append(f"dict set ::prs_floorplan collector_column {column} {{{' '.join(str(v) for v in value)}}}")
    for index, x, y, orient in floorplan["tiles"]:
        lines.append(f"dict set ::prs_floorplan tile {index} {{{x} {y} {orient}}}")
    lines.append(f"dict set ::prs_floorplan bump_pitch {bumps.PITCH}")
    lines.append(f"dict set ::prs_floorplan bump_strap_width {bumps.STRAP_WIDTH}")
    lines.append(f"dict set ::prs_floorplan bump_strap_offsets {{{' '.join(str(o) for o in bumps.STRAP_OFFSETS)}}}")
    lines.append(f"dict set ::prs_floorplan bump_vdd {{{columns[0]} {rows[0]}}}")
    lines.append(f"dict set ::prs_floorplan bump_vss {{{columns[1]} {rows[1]}}}")
    path.write_text("\n".join(lines) + "\n")


def report(floorplan, placed):
    die = floorplan["die"]
    core = floorplan["core"]
    spine = floorplan["spine"]
    east = floorplan["east_column"]
    width, height = floorplan["tile_size"]
    print(f"floorplan: tile {width} x {height} um, channel {floorplan['channel']} um")
    print(f"floorplan: die {die[2]} x {die[3]} um ({die[2] * die[3] / 1e6:.4f} mm2)")
    print(f"floorplan: core {core[0]} {core[1]} {core[2]} {core[3]}")
    print(f"floorplan: spine {spine[2] - spine[0]:.3f} x {floorplan['spine_height']} um at y {spine[1]}")
    print(f"floorplan: east column {east[2] - east[0]:.3f} um wide from x {east[0]}")
    print(f"floorplan: SRAM at {floorplan['sram'][0]} {floorplan['sram'][1]} R0, pin strip from x {east[0]}")
    middle = floorplan["spine_middle"]
    print(f"floorplan: spine registers from x {middle[0]} to {middle[2]}, y {middle[1]} to {middle[3]}")
    for column, value in enumerate(floorplan["collector_columns"]):
        print(f"floorplan: collector column {column} from x {value[0]} to {value[2]}")
    print(f"floorplan: {len(placed['VDD'])} VDD and {len(placed['VSS'])} VSS bumps")


def main():
    parser = argparse.ArgumentParser(description="Derive the top's die, rows and macro places from the LEF sizes.")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--spine", type=float, default=80.0, help="spine height, um")
    parser.add_argument("--channel", type=float, default=6.0, help="least channel between tiles, um")
    parser.add_argument("--margin", type=float, default=5.0, help="die edge to core, um")
    parser.add_argument("--sram-strip", type=float, default=13.5, help="strips beside the SRAM together, um")
    parser.add_argument("--sram-east", type=float, default=6.3, help="strip east of the SRAM, um")
    parser.add_argument("--middle-width", type=float, default=20.0, help="width of the spine registers' region, um")
    parser.add_argument("--band-margin", type=float, default=20.0, help="register band to each tile row, um")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    tile = lef_size(args.tile_lef, "prs_tile")
    sram = lef_size(args.sram_lef, "fakeram7_64x256")
    vector_span = lef_pin_span(args.tile_lef, "prs_tile", "vec_")
    floorplan = plan(tile, sram, vector_span, args.spine, args.channel, args.margin, args.sram_strip,
                     args.sram_east, args.middle_width, args.band_margin)
    columns, rows, placed = bumps.bumps(floorplan["die"][2], floorplan["die"][3])

    args.out.mkdir(parents=True, exist_ok=True)
    write_make(args.out / "floorplan.mk", floorplan)
    write_tcl(args.out / "floorplan.tcl", floorplan, columns, rows)
    report(floorplan, placed)


if __name__ == "__main__":
    main()
