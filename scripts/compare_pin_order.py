#!/usr/bin/env python3
# Pin order against a reference layout

import argparse
import re
import sys

SHOWN_NAMES = 10
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}
# Orientation of a pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
TOKEN = re.compile(r'"[^"]*"|\(|\)|;|[^\s();]+')


class CheckError(Exception):
    pass


# Read the outline and the pins of a DEF

def statements(path):
    """Yield the header statements that the check reads and each pin statement, as (line number, tokens).

    Outside the pins only UNITS, DIEAREA and the PINS header are read; every other line is passed over.
    """
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = []
    start = None
    in_pins = False
    with stream:
        for number, line in enumerate(stream, start=1):
            line = line.split("#", 1)[0]
            if not tokens:
                if in_pins and re.match(r"\s*END\s+PINS\b", line):
                    yield number, ["END", "PINS"]
                    return
                if not in_pins and not re.match(r"\s*(UNITS|DIEAREA|PINS)\b", line):
                    continue
            for token in TOKEN.findall(line):
                if start is None:
                    start = number
                if token != ";":
                    tokens.append(token)
                    continue
                yield start, tokens
                in_pins = in_pins or tokens[0] == "PINS"
                tokens = []
                start = None
    raise CheckError(f"{path} ends before END PINS")


def number(token, path, line):
    try:
        return int(token)
    except ValueError:
        raise CheckError(f"{path}:{line}: '{token}' is no integer")


def points(tokens, path, line):
    """Read '( x y ) ( x y ) ...' into a list of (x, y)."""
    found = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise CheckError(f"{path}:{line}: unparsed point in {' '.join(tokens)}")
        found.append((number(tokens[index + 1], path, line), number(tokens[index + 2], path, line)))
        index += 4
    return found, tokens[index:]


def read_pin(tokens, path, line):
    """Return (name, use, [box]) of one pin statement, with boxes in absolute coordinates."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"{path}:{line}: cannot parse '{' '.join(tokens[:6])}' as a pin")
    name = tokens[1]
    use = "SIGNAL"
    ports = []
    shapes = []
    placement = None
    parts = " ".join(tokens[2:]).split("+")
    if parts[0].strip():
        raise CheckError(f"{path}:{line}: pin {name}: unparsed '{parts[0].strip()}'")

    def close_port():
        if shapes:
            ports.append((list(shapes), placement))

    for part in parts[1:]:
        words = part.split()
        if not words:
            raise CheckError(f"{path}:{line}: pin {name}: empty '+' clause")
        keyword = words[0]
        if keyword == "USE":
            use = words[1] if len(words) > 1 else ""
        elif keyword == "PORT":
            close_port()
            shapes = []
            placement = None
        elif keyword == "LAYER":
            rest = words[2:]
            while rest and rest[0] != "(":
                rest = rest[2:] if rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else None
                if rest is None:
                    raise CheckError(f"{path}:{line}: pin {name}: unparsed LAYER clause '{part.strip()}'")
            corners, left = points(rest, path, line)
            if len(corners) != 2 or left:
                raise CheckError(f"{path}:{line}: pin {name}: LAYER clause '{part.strip()}' is no rectangle")
            shapes.append(corners)
        elif keyword == "POLYGON":
            rest = words[2:]
            if rest[:1] == ["MASK"]:
                rest = rest[2:]
            corners, left = points(rest, path, line)
            if len(corners) < 3 or left:
                raise CheckError(f"{path}:{line}: pin {name}: unparsed POLYGON clause '{part.strip()}'")
            shapes.append(corners)
        elif keyword in ("FIXED", "PLACED", "COVER"):
            corners, left = points(words[1:], path, line)
            if len(corners) != 1 or len(left) != 1 or left[0] not in ORIENTATIONS:
                raise CheckError(f"{path}:{line}: pin {name}: unparsed placement '{part.strip()}'")
            placement = (corners[0], left[0])
        elif keyword in ("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or keyword.startswith("ANTENNA"):
            continue
        else:
            raise CheckError(f"{path}:{line}: pin {name}: unknown clause '{part.strip()}'")
    close_port()

    boxes = []
    for port_shapes, port_placement in ports:
        if port_placement is None:
            raise CheckError(f"{path}:{line}: pin {name} is not placed")
        (origin_x, origin_y), orientation = port_placement
        turn = ORIENTATIONS[orientation]
        for corners in port_shapes:
            moved = [turn(x, y) for x, y in corners]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return name, use, boxes


def read_def(path):
    """Return (database units per um, outline corners, {pin: (use, boxes)})."""
    units = None
    outline = None
    declared = None
    pins = {}
    for line, tokens in statements(path):
        if not tokens:
            continue
        if declared is None:
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) == 4:
                units = number(tokens[3], path, line)
            elif tokens[0] == "DIEAREA":
                outline, left = points(tokens[1:], path, line)
                if left or len(outline) < 2:
                    raise CheckError(f"{path}:{line}: unparsed DIEAREA")
            elif tokens[0] == "PINS":
                if len(tokens) != 2:
                    raise CheckError(f"{path}:{line}: unparsed PINS header")
                declared = number(tokens[1], path, line)
            continue
        if tokens == ["END", "PINS"]:
            break
        name, use, boxes = read_pin(tokens, path, line)
        if name in pins:
            raise CheckError(f"{path}:{line}: pin {name} is given twice")
        pins[name] = (use, boxes)
    if units is None or outline is None or declared is None:
        missing = [what for what, value in (("UNITS", units), ("DIEAREA", outline), ("PINS", declared)) if value is None]
        raise CheckError(f"{path}: no {', '.join(missing)} before the end of the pins")
    if len(pins) != declared:
        raise CheckError(f"{path}: {len(pins)} pins read, {declared} declared")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return units, outline, pins


# Name the outline's edges
# An edge on the outline's bounding box takes the side it faces; any other edge is a side of the notch,
# named from inside the notch (an edge that faces north is the notch's south side).

def outline_edges(outline, path):
    corners = len(outline)
    twice_area = sum(outline[i][0] * outline[(i + 1) % corners][1] - outline[(i + 1) % corners][0] * outline[i][1]
                     for i in range(corners))
    if twice_area == 0:
        raise CheckError(f"{path}: the outline encloses no area")
    counterclockwise = twice_area > 0
    box = (min(x for x, _ in outline), min(y for _, y in outline), max(x for x, _ in outline), max(y for _, y in outline))
    edges = {}
    for index in range(corners):
        (x1, y1), (x2, y2) = outline[index], outline[(index + 1) % corners]
        if x1 != x2 and y1 != y2:
            raise CheckError(f"{path}: the outline edge from ({x1} {y1}) to ({x2} {y2}) is not rectilinear")
        if x1 == x2 and y1 == y2:
            continue
        if x1 == x2:
            facing = "east" if (y2 > y1) == counterclockwise else "west"
            outer = x1 == (box[2] if facing == "east" else box[0])
            edge = {"axis": "y", "line": x1, "low": min(y1, y2), "high": max(y1, y2)}
        else:
            facing = "north" if (x2 < x1) == counterclockwise else "south"
            outer = y1 == (box[3] if facing == "north" else box[1])
            edge = {"axis": "x", "line": y1, "low": min(x1, x2), "high": max(x1, x2)}
        name = facing if outer else f"notch {OPPOSITE[facing]}"
        if name in edges:
            raise CheckError(f"{path}: the outline has two edges that would be named '{name}'")
        edge["facing"] = facing
        edges[name] = edge
    return edges


def edge_of(box, edges):
    """Return the names of the edges that a pin box lies on."""
    x1, y1, x2, y2 = box
    found = []
    for name, edge in edges.items():
        if edge["axis"] == "x":
            touches = edge["line"] in (y1, y2) and edge["low"] <= x1 and x2 <= edge["high"]
        else:
            touches = edge["line"] in (x1, x2) and edge["low"] <= y1 and y2 <= edge["high"]
        if touches:
            found.append(name)
    return found


def pins_by_edge(path):
    """Return ({edge: [port in order along the edge]}, [faults], edges, units)."""
    units, outline, pins = read_def(path)
    edges = outline_edges(outline, path)
    placed = {name: [] for name in edges}
    faults = []
    for name, (use, boxes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not boxes:
            faults.append(f"{name} has no shape")
            continue
        sides = set()
        for box in boxes:
            sides.update(edge_of(box, edges))
        if len(sides) != 1:
            x1, y1 = boxes[0][:2]
            where = "no edge" if not sides else "edges " + ", ".join(sorted(sides))
            faults.append(f"{name} at ({x1 / units:.2f} {y1 / units:.2f}) um lies on {where}")
            continue
        side = sides.pop()
        axis = edges[side]["axis"]
        position = min((box[0] + box[2]) / 2 if axis == "x" else (box[1] + box[3]) / 2 for box in boxes)
        placed[side].append((position, name))
    ordered = {side: [name for _, name in sorted(entries)] for side, entries in placed.items()}
    return ordered, faults, edges, units


# Compare the edges

def edge_rank(name):
    """Outer edges first, west, south, east and north, then the notch's."""
    side = name.split()[-1]
    return (name.startswith("notch"), ["west", "south", "east", "north"].index(side))


def pins(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def first_difference(layout, reference):
    for index in range(max(len(layout), len(reference))):
        mine = layout[index] if index < len(layout) else None
        theirs = reference[index] if index < len(reference) else None
        if mine != theirs:
            return index, mine, theirs
    return None


def shown(names):
    text = ", ".join(names[:SHOWN_NAMES])
    return text + (f" and {len(names) - SHOWN_NAMES} more" if len(names) > SHOWN_NAMES else "")


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a layout against a reference, edge by edge")
    parser.add_argument("--reference", required=True, help="DEF whose pin order is kept")
    parser.add_argument("--layout", required=True, help="DEF under check")
    arguments = parser.parse_args()

    try:
        print(f"Reading the reference {arguments.reference}")
        reference, reference_faults, _, _ = pins_by_edge(arguments.reference)
        print(f"Reading the layout {arguments.layout}")
        layout, layout_faults, edges, units = pins_by_edge(arguments.layout)
    except CheckError as error:
        print(f"pin order: {error}")
        print("pin order: FAIL (could not compare)")
        return 2

    failures = 0
    for label, faults in (("reference", reference_faults), ("layout", layout_faults)):
        if faults:
            failures += 1
            print(f"FAIL {label}: {pins(len(faults))} on no single edge: {shown(faults)}")

    for side in sorted(set(reference) | set(layout), key=edge_rank):
        mine = layout.get(side)
        theirs = reference.get(side)
        if mine is None or theirs is None:
            failures += 1
            print(f"FAIL {side}: the {'layout' if mine is None else 'reference'} has no such edge "
                  f"({pins(len(theirs or mine))} on the other)")
            continue
        edge = edges[side]
        direction = "west to east" if edge["axis"] == "x" else "south to north"
        span = f"{edge['low'] / units:.2f} to {edge['high'] / units:.2f} um"
        difference = first_difference(mine, theirs)
        if difference is None:
            ends = f", {mine[0]} to {mine[-1]}" if len(mine) > 1 else f", {mine[0]}" if mine else ""
            print(f"PASS {side}: {pins(len(mine))} {direction} as in the reference (edge {span}){ends}")
            continue
        failures += 1
        index, got, expected = difference
        print(f"FAIL {side}: {pins(len(mine))}, reference {len(theirs)}; first difference at pin {index + 1} "
              f"{direction}: {got or 'none'} where the reference has {expected or 'none'}")

    missing = sorted(set().union(*reference.values()) - set().union(*layout.values()))
    extra = sorted(set().union(*layout.values()) - set().union(*reference.values()))
    if missing:
        print(f"       ports of the reference that the layout's edges lack: {shown(missing)}")
    if extra:
        print(f"       ports of the layout that the reference's edges lack: {shown(extra)}")

    count = sum(len(names) for names in layout.values())
    if failures:
        print(f"pin order: FAIL, {failures} edges or inputs differ ({count} signal pins on the layout's edges)")
        return 1
    print(f"pin order: PASS, {count} signal pins on {len(layout)} edges in the reference's order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
