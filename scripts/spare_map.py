#!/usr/bin/env python3
# Spare cell map

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import CheckError, parse_component, parse_spare, read_mix, read_used, split_lines, statement_tokens

COLUMNS = ["name", "cluster", "function", "cell", "x_um", "y_um", "orientation", "state"]


# Read the layout up to the end of its components

def read_components(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    units = None
    with open(path) as design:
        lines = split_lines(design)
        for line, fields in lines:
            if fields[0] == "UNITS":
                try:
                    units = int(fields[3])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot parse '{line.strip()}'")
            elif fields[0] == "COMPONENTS":
                if units is None:
                    raise CheckError(f"{path}: no UNITS before COMPONENTS")
                try:
                    declared = int(fields[1])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot parse '{line.strip()}'")
                components = [parse_component(tokens, path) for tokens in statement_tokens(lines, path, "COMPONENTS")]
                if len(components) != declared:
                    raise CheckError(f"{path}: {len(components)} statements in COMPONENTS, {declared} declared")
                return units, components
    raise CheckError(f"{path}: no COMPONENTS")


# List the spares with their place and state

def spare_rows(units, components, mix, used):
    rows = []
    for name, master, status, x, y, orient in components:
        if not name.startswith("spare_"):
            continue
        parts = parse_spare(name)
        if parts is None:
            raise CheckError(f"spare {name}: the name is not spare_<cluster>_<function>_<index>")
        cluster, function, index = parts
        if function not in mix:
            raise CheckError(f"spare {name}: function {function} is not in the mix")
        if master != mix[function][0]:
            raise CheckError(f"spare {name} is a {master}, the mix gives {mix[function][0]} for {function}")
        if x is None:
            raise CheckError(f"spare {name} is not placed")
        state = "taken" if name in used else "free"
        rows.append(((cluster, function, index), [name, cluster, function, master, f"{x / units:.3f}",
                                                  f"{y / units:.3f}", orient, state]))
    if not rows:
        raise CheckError("the layout holds no spare")
    missing = used - {row[0] for key, row in rows}
    if missing:
        raise CheckError(f"taken spares that the layout does not hold: {', '.join(sorted(missing))}")
    return [row for key, row in sorted(rows)]


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a final DEF as a CSV map.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--used", help="list of spares that an ECO has taken, one name a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        print(f"Reading {arguments.mix}")
        mix = read_mix(arguments.mix)
        used = read_used(arguments.used) if arguments.used else set()
        print(f"Reading {arguments.layout}")
        units, components = read_components(arguments.layout)
        print(f"  {len(components)} components")
        rows = spare_rows(units, components, mix, used)
    except CheckError as error:
        print(f"spare map: {error}")
        print("spare map: FAIL")
        return 1

    # Write the map
    partial = arguments.out + ".partial"
    with open(partial, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(partial, arguments.out)

    taken = sum(1 for row in rows if row[-1] == "taken")
    clusters = len({row[1] for row in rows})
    print(f"spare map: {len(rows)} spares in {clusters} clusters, {taken} taken, {len(rows) - taken} free, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
