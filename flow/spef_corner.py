#!/usr/bin/env python3
# SPEF of one RC corner

import argparse
import sys

parser = argparse.ArgumentParser(description="Write a corner's SPEF from the nominal extraction by scaling every capacitance.")
parser.add_argument("scale", type=float, help="capacitance factor of the corner, 1 for nominal")
parser.add_argument("nominal", help="SPEF extracted with the nominal rules")
parser.add_argument("corner", help="SPEF to write")
arguments = parser.parse_args()

if not 0.5 < arguments.scale < 1.5:
    sys.exit(f"spef_corner: capacitance factor {arguments.scale} is out of range")


def scaled(value):
    return f"{float(value) * arguments.scale:.6g}"


nets = 0
capacitances = 0
section = None
with open(arguments.nominal) as source, open(arguments.corner, "w") as target:
    for line in source:
        fields = line.split()
        if not fields:
            target.write(line)
            continue

        # Scale each net's total
        keyword = fields[0]
        if keyword == "*D_NET":
            if len(fields) != 3:
                sys.exit(f"spef_corner: unparsed net line: {line.strip()}")
            target.write(f"*D_NET {fields[1]} {scaled(fields[2])}\n")
            nets += 1
            section = None
            continue
        if keyword.startswith("*"):
            section = keyword
            target.write(line)
            continue

        # Scale ground and coupling capacitances; resistances and connections stay
        if section == "*CAP":
            if len(fields) not in (3, 4):
                sys.exit(f"spef_corner: unparsed capacitance line: {line.strip()}")
            target.write(" ".join(fields[:-1] + [scaled(fields[-1])]) + "\n")
            capacitances += 1
            continue
        target.write(line)

if nets == 0 or capacitances == 0:
    sys.exit(f"spef_corner: {arguments.nominal} holds no net with capacitance")
print(f"spef_corner: {nets} nets, {capacitances} capacitances scaled by {arguments.scale} into {arguments.corner}")
