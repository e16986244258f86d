#!/usr/bin/env python3
# Corrected peak power against the level's limit

import argparse
import json
import os
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]


class CheckError(Exception):
    pass


def read_power(path):
    """Return the power of each group and the total in mW, from a power report in watts."""
    if not os.path.isfile(path):
        raise CheckError(f"power report {path} not found")
    with open(path) as report:
        try:
            power = json.load(report)
        except json.JSONDecodeError as error:
            raise CheckError(f"power report {path} is not JSON: {error}")
    try:
        total = 1e3 * float(power["Total"]["total"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path}: no total power")
    groups = {}
    for group in GROUPS:
        try:
            groups[group] = 1e3 * float(power[group]["total"])
        except (KeyError, TypeError, ValueError):
            groups[group] = None
    return groups, total


def main():
    parser = argparse.ArgumentParser(description="Corrected peak power against a limit")
    parser.add_argument("--power", required=True, help="power_corrected.json of the grid analysis")
    parser.add_argument("--limit-mw", required=True, type=float)
    parser.add_argument("--name", default="the level", help="what the figure is of")
    arguments = parser.parse_args()

    try:
        print(f"Reading {arguments.power}")
        groups, total = read_power(arguments.power)
    except CheckError as error:
        print(f"power limit: {error}")
        print("power limit: FAIL (the check could not run)")
        return 1

    print(f"Corrected peak power of {arguments.name}, mW")
    for group, figure in groups.items():
        print(f"  {group:<14} {'-' if figure is None else f'{figure:8.3f}':>8}")
    print(f"  {'total':<14} {total:8.3f}  limit {arguments.limit_mw:.3f}")
    if total > arguments.limit_mw:
        print(f"power limit: FAIL, {total:.3f} mW is {total - arguments.limit_mw:.3f} mW over {arguments.limit_mw:g} mW")
        return 1
    print(f"power limit: PASS, {total:.3f} mW, {arguments.limit_mw - total:.3f} mW under {arguments.limit_mw:g} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
