#!/usr/bin/env python3
"""Spare cluster plan"""

import argparse
import csv
import math
import re
import sys

import numpy as np

# Sampling step of the free standard-cell area (um)
STEP = 10.0


def fail(message):
    print(f"spare plan: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    print(f"reading {path}")
    units = 1000
    rows = []
    components = []
    current = None
    in_components = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                tokens = line.split()
                if tokens and tokens[0] == "-":
                    current = tokens
                elif current is not None:
                    current += tokens
                if current is not None and current[-1] == ";":
                    components.append(current)
                    current = None
    if not rows or not components:
        fail(f"{path} has no rows or no components")
    placed = []
    for tokens in components:
        if "(" not in tokens:
            fail(f"component {tokens[1]} has no location")
        index = tokens.index("(")
        placed.append((tokens[1], tokens[2], int(tokens[index + 1]) / units, int(tokens[index + 2]) / units))
    return rows, placed


def read_macro_size(path, master):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE for {master} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--offset", type=float, nargs=2, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--merge", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--cells", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--search", action="store_true")
    args = parser.parse_args()

    rows, placed = read_def(args.def_file)
    row_height = min(b[1] for b in rows[1:] if b[1] > rows[0][1]) - rows[0][1] if len(rows) > 1 else 3.78
    width, height = read_macro_size(args.macro_lef, args.macro)
    macros = [(x, y, x + width, y + height) for name, master, x, y in placed if master == args.macro]
    logic = [(name, x, y) for name, master, x, y in placed
             if "fill" not in master and master != args.macro]
    unit_cells = [(name, x, y) for name, master, x, y in placed
                  if name.startswith("u_") and not re.search(r"_\d+$", name)
                  and "tie" not in master and "fill" not in master and master != args.macro]
    print(f"{len(rows)} rows, {len(macros)} macros of {width} x {height} um, {len(logic)} instances "
          f"without fillers, {len(unit_cells)} cells named by the RTL in {len({n.split('.')[0] for n, _, _ in unit_cells})} units")
    if not macros or not unit_cells:
        fail("no macros or no unit cells in the layout")

    # Free standard-cell area, sampled
    row_y = np.array([r[1] for r in rows])
    row_x0 = np.array([r[0] for r in rows])
    row_x1 = np.array([r[2] for r in rows])

    def in_rows(x, y):
        hit = (row_y <= y) & (y < row_y + row_height) & (row_x0 <= x) & (x <= row_x1)
        return bool(hit.any())

    # The core's outline: each row's full span, macros included
    spans = {}
    for x0, y0, x1 in rows:
        low, high = spans.get(y0, (x0, x1))
        spans[y0] = (min(low, x0), max(high, x1))
    span_y = np.array(sorted(spans))
    span_low = np.array([spans[y][0] for y in span_y])
    span_high = np.array([spans[y][1] for y in span_y])

    def in_core(x, y):
        hit = (span_y <= y) & (y < span_y + row_height) & (span_low <= x) & (x <= span_high)
        return bool(hit.any())

    def in_macro(x, y, halo):
        return any(x0 - halo <= x <= x1 + halo and y0 - halo <= y <= y1 + halo for x0, y0, x1, y1 in macros)

    x_low, x_high = row_x0.min(), row_x1.max()
    y_low, y_high = row_y.min(), row_y.max() + row_height
    free = np.array([(x, y) for x in np.arange(x_low + STEP / 2, x_high, STEP)
                     for y in np.arange(y_low + STEP / 2, y_high, STEP)
                     if in_rows(x, y) and not in_macro(x, y, args.halo)])
    print(f"free standard-cell area: {len(free) * STEP * STEP / 1e6:.2f} mm2 (sampled every {STEP:.0f} um, "
          f"{args.halo:.0f} um from the macros)")
    cells = np.array([(x, y) for _, x, y in unit_cells])

    def plan(pitch, offset_x, offset_y, verbose):
        points = []
        for i in range(int((x_high - x_low) / pitch) + 2):
            for j in range(int((y_high - y_low) / pitch) + 2):
                x, y = offset_x + i * pitch, offset_y + j * pitch
                if x > x_high or y > y_high:
                    continue
                if not in_core(x, y):
                    continue
                if not in_rows(x, y) or in_macro(x, y, args.halo):
                    nearest = ((free - (x, y)) ** 2).sum(1).argmin()
                    x, y = free[nearest]
                if all(math.hypot(x - a, y - b) > args.merge for a, b, _ in points):
                    points.append((float(x), float(y), "grid"))
        kept = [p for p in points if (np.hypot(cells[:, 0] - p[0], cells[:, 1] - p[1]) <= args.reach).any()]
        covered = np.zeros(len(cells), bool)
        for x, y, _ in kept:
            covered |= np.hypot(cells[:, 0] - x, cells[:, 1] - y) <= args.reach
        added = []
        while not covered.all():
            left = np.where(~covered)[0]
            best, best_count = None, -1
            for index in left[::max(1, len(left) // 100)]:
                site = free[((free - cells[index]) ** 2).sum(1).argmin()]
                count = int(((np.hypot(cells[:, 0] - site[0], cells[:, 1] - site[1]) <= args.reach) & ~covered).sum())
                if count > best_count:
                    best, best_count = site, count
            if best_count <= 0:
                names = [unit_cells[index][0] for index in left[:5]]
                fail(f"{len(left)} unit cells lie beyond {args.reach:.0f} um of any free point, such as {', '.join(names)}")
            covered |= np.hypot(cells[:, 0] - best[0], cells[:, 1] - best[1]) <= args.reach
            added.append((float(best[0]), float(best[1]), "added"))
        if verbose:
            print(f"grid of {args.pitch:.0f} um from ({offset_x:.1f}, {offset_y:.1f}) um: {len(points)} points, "
                  f"{len(points) - len(kept)} with no unit cell within {args.reach:.0f} um left out, "
                  f"{len(added)} added where unit cells had no cluster")
        return kept + added

    # Compare pitches and offsets
    if args.search:
        print("search: pitch, offset x, offset y, clusters")
        for pitch in (270.0, 290.0, 310.0):
            for fraction_x in (0.2, 0.45, 0.7, 0.95):
                for fraction_y in (0.2, 0.45, 0.7, 0.95):
                    clusters = plan(pitch, x_low + pitch * fraction_x, y_low + pitch * fraction_y, False)
                    print(f"  {pitch:.0f} {pitch * fraction_x:6.1f} {pitch * fraction_y:6.1f} {len(clusters):4d}")

    clusters = plan(args.pitch, x_low + args.offset[0], y_low + args.offset[1], True)
    total = len(clusters) * args.cells
    share = 100.0 * total / len(logic)
    print(f"{len(clusters)} clusters of {args.cells} cells: {total} spares, {share:.2f}% of {len(logic)} instances")
    if not 1.0 <= share <= 3.0:
        fail(f"the spares are {share:.2f}% of the instances, outside 1% to 3%")
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Written by scripts/spare_plan.py from {args.def_file.split('/')[-1]}; do not edit\n")
        writer = csv.writer(handle)
        writer.writerow(["cluster", "x_um", "y_um", "origin"])
        for index, (x, y, origin) in enumerate(sorted(clusters, key=lambda p: (round(p[1], 1), p[0]))):
            writer.writerow([f"c{index:03d}", f"{x:.1f}", f"{y:.1f}", origin])
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
