#!/usr/bin/env python3
# Floorplan comparison against the released one

import argparse
import collections
import os
import re
import sys

SHOWN_DIFFERENCES = 8


class CheckError(Exception):
    pass


# Split a DEF into its sections

def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    sections = {}
    die_area = None
    current = None
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if current is None:
                if stripped.startswith("DIEAREA"):
                    die_area = " ".join(stripped.split())
                    continue
                match = re.match(r"(PINS|COMPONENTS|SPECIALNETS)\s+\d+\s*;", stripped)
                if match:
                    current = match.group(1)
                    sections[current] = []
                continue
            if stripped == f"END {current}":
                current = None
                continue
            sections[current].append(stripped)
    if current is not None:
        raise CheckError(f"{path}: section {current} has no end")
    if die_area is None:
        raise CheckError(f"{path}: no DIEAREA")
    for name in ("PINS", "COMPONENTS", "SPECIALNETS"):
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")
    return die_area, sections


def statements(lines):
    """Join the lines of a section into its statements, each from '-' to ';'."""
    joined = []
    current = []
    for line in lines:
        if not line:
            continue
        current.append(line)
        if line.endswith(";"):
            joined.append(" ".join(" ".join(current).split()))
            current = []
    if current:
        raise CheckError(f"statement without ';': {' '.join(current)[:80]}")
    return joined


def statement_name(statement):
    match = re.match(r"-\s+(\S+)", statement)
    if match is None:
        raise CheckError(f"statement without a name: {statement[:80]}")
    return match.group(1)


# Read what the comparison covers

def pins(sections):
    return {statement_name(statement): statement for statement in statements(sections["PINS"])}


def macros(sections, masters):
    found = {}
    for statement in statements(sections["COMPONENTS"]):
        fields = statement.split()
        if len(fields) > 2 and fields[2] in masters:
            found[fields[1]] = statement
    return found


def supply_shapes(sections):
    """Return each special net's connections and its wires and vias as a multiset of shapes."""
    nets = {}
    for statement in statements(sections["SPECIALNETS"]):
        name = statement_name(statement)
        head, _, routing = statement.partition("+ ROUTED")
        shapes = [shape.strip(" ;") for shape in re.split(r"\sNEW\s", routing) if shape.strip(" ;")]
        nets[name] = (head.strip(), collections.Counter(shapes))
    return nets


# Compare two sets of named statements

def compare_named(title, reference, floorplan):
    differences = []
    for name in sorted(set(reference) | set(floorplan)):
        if name not in floorplan:
            differences.append(f"{name} missing")
        elif name not in reference:
            differences.append(f"{name} added: {floorplan[name]}")
        elif reference[name] != floorplan[name]:
            differences.append(f"{name}: {reference[name]}  ->  {floorplan[name]}")
    print(f"  {title:<12} {len(reference):>7} {len(floorplan):>7} {len(differences):>11}")
    return differences


def compare_supplies(reference, floorplan):
    differences = []
    for name in sorted(set(reference) | set(floorplan)):
        if name not in floorplan or name not in reference:
            differences.append(f"net {name} {'missing' if name not in floorplan else 'added'}")
            continue
        reference_head, reference_shapes = reference[name]
        head, shapes = floorplan[name]
        net_differences = []
        if reference_head != head:
            net_differences.append(f"net {name} header: {reference_head}  ->  {head}")
        for shape, count in sorted((reference_shapes - shapes).items()):
            net_differences.append(f"net {name} lacks {count} x {shape}")
        for shape, count in sorted((shapes - reference_shapes).items()):
            net_differences.append(f"net {name} adds {count} x {shape}")
        print(f"  {'grid ' + name:<12} {sum(reference_shapes.values()):>7} {sum(shapes.values()):>7} "
              f"{len(net_differences):>11}")
        differences += net_differences
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare a floorplan DEF with the released floorplan")
    parser.add_argument("--reference", required=True, help="the released floorplan DEF")
    parser.add_argument("--floorplan", required=True, help="the floorplan DEF under check")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros")
    arguments = parser.parse_args()

    try:
        print(f"Reading {arguments.reference}")
        reference_die, reference_sections = read_def(arguments.reference)
        print(f"Reading {arguments.floorplan}")
        die, sections = read_def(arguments.floorplan)

        print(f"  {'part':<12} {'release':>7} {'level':>7} {'differences':>11}")
        differences = []
        if die != reference_die:
            differences.append(f"DIEAREA: {reference_die}  ->  {die}")
        print(f"  {'outline':<12} {1:>7} {1:>7} {len(differences):>11}")
        differences += compare_named("pins", pins(reference_sections), pins(sections))
        reference_macros = macros(reference_sections, arguments.macros)
        if not reference_macros:
            raise CheckError(f"{arguments.reference}: no macro of {' '.join(arguments.macros)}")
        differences += compare_named("macros", reference_macros, macros(sections, arguments.macros))
        differences += compare_supplies(supply_shapes(reference_sections), supply_shapes(sections))
    except CheckError as error:
        print(f"floorplan compare: {error}")
        print("floorplan compare: FAIL (the comparison could not run)")
        return 1

    if differences:
        for difference in differences[:SHOWN_DIFFERENCES]:
            print(f"  {difference[:240]}")
        if len(differences) > SHOWN_DIFFERENCES:
            print(f"  and {len(differences) - SHOWN_DIFFERENCES} more")
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"floorplan compare: FAIL, {len(differences)} {noun} from the released floorplan")
        return 1
    print("floorplan compare: PASS, outline, pins, macros and supply grid as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
