#!/usr/bin/env python3
"""Fit study of the slot macros on an L outline at the target utilisation"""

import argparse
import math
import re
import sys

# Database units and grids of the kit's core site, as the floorplan snaps them
DBU = 1000
SITE_WIDTH = 480
ROW_HEIGHT = 3780
GRID = 5
TRACK_X = 480

# Usable tracks per um in the global router, by direction, after the layer adjustments
# Upright: Metal2 at 0.15 and Metal4 at 0.05 on a 0.48 um pitch. Level: Metal3 at 0 and Metal5 at 0.05 on a
# 0.42 um pitch, Metal5 less a tenth for its straps. Metal1 is left to the cells' pins.
UPRIGHT_TRACKS = 0.85 / 0.48 + 0.95 / 0.48
LEVEL_TRACKS = 1.0 / 0.42 + 0.95 * 0.9 / 0.42


def snap_up(value, step):
    return -(-value // step) * step


def snap_down(value, step):
    return value // step * step


def outline(width_um, height_um, margin_um):
    """Arms of the L core for a bounding box, in um, as the floorplan derives them"""
    die_width = snap_down(round(width_um * DBU), SITE_WIDTH)
    die_height = snap_down(round(height_um * DBU), GRID)
    notch_x = snap_down(die_width // 2, SITE_WIDTH)
    notch_y = snap_down(die_height // 2, GRID)
    margin_x = snap_up(round(margin_um * DBU), SITE_WIDTH)
    margin_y = snap_up(round(margin_um * DBU), ROW_HEIGHT)
    core_left, core_bottom = margin_x, margin_y
    core_right = die_width - margin_x
    core_top = core_bottom + snap_down(die_height - margin_y - core_bottom, ROW_HEIGHT)
    arm_top = core_bottom + snap_down(notch_y - margin_y - core_bottom, ROW_HEIGHT)
    arm_right = notch_x - margin_x
    shape = {name: value / DBU for name, value in dict(
        die_width=die_width, die_height=die_height, notch_x=notch_x, notch_y=notch_y, core_left=core_left,
        core_bottom=core_bottom, core_right=core_right, core_top=core_top, arm_top=arm_top, arm_right=arm_right).items()}
    shape['core_area'] = ((core_right - core_left) * (arm_top - core_bottom)
                          + (arm_right - core_left) * (core_top - arm_top)) / DBU / DBU
    return shape


def box_for_core(core_area, margin_um):
    """Smallest box of exactly 3:2, its width on the site grid, whose L core holds core_area"""
    step = SITE_WIDTH / DBU
    width = math.floor(1.5 * math.sqrt(core_area / 1.125) / step) * step
    while outline(width, width / 1.5, margin_um)['core_area'] < core_area:
        width += step
    return round(width, 3), round(width / 1.5, 3)


def cell_sizes(lef_file):
    sizes = {}
    for block in re.split(r'\nMACRO ', open(lef_file).read())[1:]:
        size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', block)
        if size:
            sizes[block.split()[0]] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        sys.exit(f'fit study: no cell sizes in {lef_file}')
    return sizes


def cell_area(def_file, sizes, fill):
    """Area of the standard cells of a DEF, fillers and macros aside"""
    area = 0.0
    count = 0
    inside = False
    for line in open(def_file):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        match = re.match(r'\s*- (\S+) (\S+)', line) if inside else None
        if not match or match.group(2).startswith(fill):
            continue
        if match.group(2) in sizes:
            area += sizes[match.group(2)]
            count += 1
    if count == 0:
        sys.exit(f'fit study: no standard cell in {def_file}')
    return area


def rows(shape, macro, settings, long_rows):
    """Fit items of an arrangement with long_rows rows of three in the long arm and the other sources' slots in
    rows of two in the short arm"""
    width, height = macro
    s = settings
    step = width + s['column_channel']
    first = shape['core_left'] + s['ingest_strip']
    corner = max(first + 2 * step, shape['arm_right'] + s['corner_clearance'])
    short_rows = (15 - 3 * long_rows + 1) // 2
    # Rows pair off face to face across a pin channel and back to back a halo apart.
    long_stack = (s['south_strip'] + long_rows * height + (long_rows // 2) * s['halo']
                  + ((long_rows - 1) // 2) * s['long_channel'] + s['macro_channel'])
    short_stack = short_rows * height + s['short_channel'] + 2 * s['halo']
    return [
        ('short arm width', shape['arm_right'] - shape['core_left'],
         s['ingest_strip'] + 2 * width + s['column_channel'] + s['bus_channel']),
        ('short arm height', shape['core_top'] - shape['notch_y'], short_stack),
        ('long arm height', shape['arm_top'] - shape['core_bottom'], long_stack),
        ('long arm width', shape['core_right'] - shape['core_left'], corner + width + s['halo'] - shape['core_left']),
        ('corner channel', corner - (first + step + width), s['corner_channel']),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True, help="slot macro's LEF")
    parser.add_argument('--cell-lef', required=True, help="standard cells' LEF")
    parser.add_argument('--placed', required=True, help='placed DEF')
    parser.add_argument('--final', required=True, help='final DEF')
    parser.add_argument('--fill', default='sg13g2_fill_', help='prefix of the filler cells, which are left out')
    parser.add_argument('--macros', type=int, default=15)
    parser.add_argument('--target', type=float, default=52.0)
    parser.add_argument('--band', type=float, default=1.0)
    parser.add_argument('--margin', type=float, default=10.0)
    parser.add_argument('--crossings', type=argparse.FileType(), required=True,
                        help="release 1.3's channel crossings (channel_crossings.py output)")
    parser.add_argument('--setting', action='append', default=[], metavar='NAME=UM',
                        help='strip or channel of the chosen arrangement')
    parser.add_argument('--box', nargs=2, type=float, metavar=('WIDTH', 'HEIGHT'), required=True,
                        help='outline of the level, which is judged beside the derived one')
    args = parser.parse_args()

    # Read the macro
    match = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(args.lef).read())
    if not match:
        sys.exit(f'fit study: no SIZE in {args.lef}')
    macro = float(match.group(1)), float(match.group(2))
    macro_area = args.macros * macro[0] * macro[1]
    print(f'Macro {macro[0]:.2f} x {macro[1]:.2f} um; {args.macros} macros {macro_area:,.0f} um2')

    # Derive the channels from release 1.3's measured crossings
    # Each channel is sized for its busiest cut at half the usable tracks.
    need = {}
    print('Release 1.3 crossings, busiest cut of each channel:')
    for line in args.crossings:
        fields = line.split()
        if not fields or fields[0] == 'cut':
            continue
        if len(fields) < 8:
            sys.exit(f'fit study: unparsed crossing line {line.strip()!r}')
        channel = re.sub(r'_[xy]\d+$', '', fields[0])
        upright = fields[1].startswith('y=')
        wires = int(fields[6])
        tracks = UPRIGHT_TRACKS if upright else LEVEL_TRACKS
        width = wires / (0.5 * tracks)
        if width > need.get(channel, (0, 0))[0]:
            need[channel] = (width, wires)
    if not need:
        sys.exit('fit study: no crossings read')
    for channel, (width, wires) in sorted(need.items()):
        print(f'  {channel:16s} {wires:4d} wires, {width:6.1f} um at half the tracks')

    # Measure the cell areas
    sizes = cell_sizes(args.cell_lef)
    placed_area = cell_area(args.placed, sizes, args.fill)
    final_area = cell_area(args.final, sizes, args.fill)
    print(f'Cells placed {placed_area:,.0f} um2 ({args.placed}), final {final_area:,.0f} um2 ({args.final}), fillers aside')

    # Derive the outline from the cell areas, and judge both it and the level's
    core_needed = (macro_area + (placed_area + final_area) / 2) / (args.target / 100)
    print(f'L core for {args.target:.0f}% at the middle of the two: {core_needed:,.0f} um2')
    low, high = args.target - args.band, args.target + args.band
    area_ok = False
    for title, box in (('Derived', box_for_core(core_needed, args.margin)), ('Level', tuple(args.box))):
        shape = outline(box[0], box[1], args.margin)
        placed = 100 * (macro_area + placed_area) / shape['core_area']
        final = 100 * (macro_area + final_area) / shape['core_area']
        within = low <= placed <= high and low <= final <= high
        print(f'{title} outline {shape["die_width"]:.2f} x {shape["die_height"]:.2f} um '
              f'({shape["die_width"] * shape["die_height"]:,.0f} um2), notch {shape["die_width"] - shape["notch_x"]:.2f} x '
              f'{shape["die_height"] - shape["notch_y"]:.2f} um, L core {shape["core_area"]:,.0f} um2; utilisation placed '
              f'{placed:.2f}%, final {final:.2f}% (band {low:.0f}% to {high:.0f}%): {"within" if within else "OUTSIDE"}')
    area_ok = within
    print(f'Long arm {shape["core_right"] - shape["core_left"]:.2f} x {shape["arm_top"] - shape["core_bottom"]:.2f} um, '
          f'short arm {shape["arm_right"] - shape["core_left"]:.2f} x {shape["core_top"] - shape["arm_top"]:.2f} um')

    # Judge each arrangement on this outline
    released = dict(halo=20, macro_channel=80, column_channel=110, ingest_strip=300, bus_channel=300, short_channel=80,
                    long_channel=110, south_strip=116, corner_clearance=300, corner_channel=need['corner_channel'][0])
    chosen = dict(released)
    for entry in args.setting:
        name, _, value = entry.partition('=')
        if name not in chosen:
            sys.exit(f'fit study: unknown setting {name}')
        chosen[name] = float(value)
    measured = dict(released, ingest_strip=need['ingest_strip'][0], bus_channel=need['bus_channel'][0],
                    short_channel=need['short_channel'][0], long_channel=need['long_channel'][0],
                    south_strip=need['south_strip'][0])
    candidates = [
        ("A: release 1.3's rows and strips", 3, released),
        ('B: release 1.3 rows, strips at measured need', 3, measured),
        ('C: four rows in the long arm, source 0 alone in the short arm', 4, measured),
        ('D: chosen rows and strips', 3, chosen),
    ]
    fitting = 0
    for title, long_rows, settings in candidates:
        items = rows(shape, macro, settings, long_rows)
        tightest = min(items, key=lambda item: item[1] - item[2])
        fits = all(have >= needed for _, have, needed in items)
        fitting += fits and settings is chosen
        print(f'{title}: {"fits" if fits else "does not fit"}; tightest {tightest[0]} '
              f'{tightest[1]:.1f} um for {tightest[2]:.1f} um ({tightest[1] - tightest[2]:+.1f})')
        for name, have, needed in items:
            print(f'    {name:18s} {have:8.1f} um available, {needed:8.1f} um needed')
    print(f'fit study: {"PASS" if fitting and area_ok else "FAIL"}')
    return 0 if fitting and area_ok else 1


if __name__ == '__main__':
    sys.exit(main())
