#!/usr/bin/env python3
# Supply current density check

import argparse
import csv
import math
import os
import sys

CSV_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
VIA_MATCH_UM = 1.0
WORST_COUNT = 10
LEF_BLOCK_WORDS = ("LAYER", "VIA", "VIARULE", "MACRO", "PIN", "SITE", "PORT", "OBS", "END", "UNITS",
                   "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE", "BEGINEXT")


class CheckError(Exception):
    pass


# Read the technology LEF

def lef_statements(path):
    """Yield each statement of a LEF file as (tokens, header, depth): header for a block's opening or END line,
    depth the number of blocks around it."""
    if not os.path.isfile(path):
        raise CheckError(f"LEF {path} not found")
    tokens = []
    depth = 0
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if not words:
                continue

            # Block headers and ends carry no semicolon
            if not tokens and words[0] in LEF_BLOCK_WORDS and ";" not in "".join(words):
                if words[0] == "END":
                    depth = max(0, depth - 1)
                    yield words, True, depth
                else:
                    yield words, True, depth
                    depth += 1
                continue
            for word in words:
                if word.endswith(";"):
                    if word != ";":
                        tokens.append(word[:-1])
                    if tokens:
                        yield tokens, False, depth
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        raise CheckError(f"LEF {path}: unterminated statement: {' '.join(tokens)}")


def read_layers(path):
    """Return the layers in order, each with its type and DC current limit (mA per um or per cut)."""
    layers = []
    layer = None
    for statement, header, depth in lef_statements(path):
        keyword = statement[0]
        if header and keyword == "LAYER" and depth == 0:
            layer = {"name": statement[1], "type": None, "limit": None}
        elif header and keyword == "END" and layer is not None and statement[1:] == [layer["name"]]:
            layers.append(layer)
            layer = None
        elif layer is not None and keyword == "TYPE":
            layer["type"] = statement[1]
        elif layer is not None and keyword == "DCCURRENTDENSITY":
            layer["limit"] = parse_limit(path, layer["name"], statement)
    return layers


def parse_limit(path, layer_name, statement):
    # Only the single-value form is read; a table by width or cut area stops the check.
    text = " ".join(statement)
    if len(statement) != 3 or statement[1] != "AVERAGE":
        raise CheckError(f"LEF {path}: layer {layer_name}: unparsed DCCURRENTDENSITY: {text}")
    try:
        return float(statement[2])
    except ValueError:
        raise CheckError(f"LEF {path}: layer {layer_name}: unparsed DCCURRENTDENSITY: {text}")


# Read the supply pins of cells and macros

def read_macros(paths):
    """Return {macro: (width, height, {pin: [(layer, x1, y1, x2, y2)]})} in um, supply pins only."""
    macros = {}
    for path in paths:
        macro = pin = layer = use = None
        size = None
        pins = {}
        shapes = []
        for statement, header, depth in lef_statements(path):
            keyword = statement[0]
            if header and keyword == "MACRO" and depth == 0:
                macro = statement[1]
                pins = {}
                size = None
            elif macro is None:
                continue
            elif keyword == "SIZE":
                size = (float(statement[1]), float(statement[3]))
            elif header and keyword == "PIN":
                pin = statement[1]
                use = None
                shapes = []
            elif keyword == "USE" and pin is not None:
                use = statement[1]
            elif keyword == "LAYER" and not header and pin is not None:
                layer = statement[1]
            elif keyword == "RECT" and pin is not None:
                x1, y1, x2, y2 = (float(value) for value in statement[-4:])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif header and keyword == "END" and pin is not None and statement[1:] == [pin]:
                if use in ("POWER", "GROUND"):
                    pins[pin] = shapes
                pin = layer = None
            elif header and keyword == "END" and statement[1:] == [macro]:
                if size is None:
                    raise CheckError(f"LEF {path}: macro {macro} has no SIZE")
                macros[macro] = (size[0], size[1], pins)
                macro = None
    return macros


# Read the layout

def def_statements(path, sections):
    """Yield (section, statement tokens) for the DEF sections named, and the UNITS statement."""
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    section = None
    tokens = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    yield "UNITS", words
                elif words[0] in sections:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)


def parse_via(tokens, dbu):
    """Return a via definition: its layers bottom to top, its cut count, and its rectangles in um."""
    name = tokens[1]
    fields = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            x1, y1, x2, y2 = (int(value) / dbu for value in
                              (tokens[index + 4], tokens[index + 5], tokens[index + 8], tokens[index + 9]))
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 11
            continue
        values = []
        index += 2
        while index < len(tokens) and tokens[index] != "+":
            values.append(tokens[index])
            index += 1
        fields[key] = values
    if "VIARULE" in fields:
        shifted = [key for key in ("ORIGIN", "OFFSET", "PATTERN") if key in fields]
        if shifted:
            raise CheckError(f"DEF via {name}: {', '.join(shifted)} not handled")
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (int(value) / dbu for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) / dbu for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) / dbu for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        rects = [
            (bottom, -width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y),
            (cut, -width / 2, -height / 2, width / 2, height / 2),
            (top, -width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y),
        ]
        return name, {"cuts": rows * columns, "rects": rects}
    if not rects:
        raise CheckError(f"DEF via {name}: neither a via rule nor rectangles")
    return name, {"cuts": None, "rects": rects}


def read_tech_vias(path):
    """Return the fixed vias of the technology LEF with their rectangles in um."""
    vias = {}
    via = None
    layer = None
    for statement, header, depth in lef_statements(path):
        keyword = statement[0]
        if header and keyword == "VIA" and depth == 0:
            via = statement[1]
            vias[via] = {"cuts": None, "rects": []}
        elif via is not None and keyword == "LAYER" and not header:
            layer = statement[1]
        elif via is not None and keyword == "RECT":
            x1, y1, x2, y2 = (float(value) for value in statement[-4:])
            vias[via]["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif header and keyword == "END" and via is not None and statement[1:] == [via]:
            via = None
    return vias


def orient_rect(rect, orientation, width, height):
    """Move a macro rectangle into its placed orientation, origin at the lower left corner."""
    x1, y1, x2, y2 = rect
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
    }
    if orientation not in transforms:
        raise CheckError(f"orientation {orientation} not handled")
    ax, ay = transforms[orientation](x1, y1)
    bx, by = transforms[orientation](x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_layout(def_path, tech_vias, macros, nets):
    """Return the supply shapes of each net: wires and pads by layer, via instances, and block pins."""
    dbu = None
    vias = dict(tech_vias)
    components = {}
    shapes = {net: {"rects": [], "vias": [], "pins": []} for net in nets}
    connections = {net: [] for net in nets}
    for section, tokens in def_statements(def_path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")):
        if section == "UNITS":
            dbu = int(tokens[3])
            continue
        if dbu is None:
            raise CheckError(f"DEF {def_path}: no UNITS before {section}")
        if section == "VIAS" and tokens and tokens[0] == "-":
            name, via = parse_via(tokens, dbu)
            vias[name] = via
        elif section == "COMPONENTS" and tokens and tokens[0] == "-" and tokens[2] in macros:
            place = tokens.index("(")
            x, y = int(tokens[place + 1]) / dbu, int(tokens[place + 2]) / dbu
            components[tokens[1]] = (tokens[2], x, y, tokens[place + 4])
        elif section == "PINS" and tokens and tokens[0] == "-":
            read_block_pin(tokens, dbu, shapes)
        elif section == "SPECIALNETS" and tokens and tokens[0] == "-" and tokens[1] in nets:
            read_special_net(tokens, dbu, vias, shapes[tokens[1]], connections[tokens[1]])
    if dbu is None:
        raise CheckError(f"DEF {def_path}: no UNITS")

    # Add the macros' supply pins of each net
    for net in nets:
        for instance, pin in connections[net]:
            for name, (master, x, y, orientation) in components.items():
                if instance not in ("*", name):
                    continue
                width, height, pins = macros[master]
                for layer, *rect in pins.get(pin, []):
                    x1, y1, x2, y2 = orient_rect(rect, orientation, width, height)
                    shapes[net]["rects"].append((layer, x + x1, y + y1, x + x2, y + y2, f"{name}/{pin}"))
    return shapes


def read_block_pin(tokens, dbu, shapes):
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
    if net not in shapes:
        return
    index = 0
    while index < len(tokens):
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
            box = [int(value) / dbu for value in (tokens[index + 3], tokens[index + 4], tokens[index + 7], tokens[index + 8])]
            place = tokens.index("(", index + 10)
            x, y = int(tokens[place + 1]) / dbu, int(tokens[place + 2]) / dbu
            orientation = tokens[place + 4]
            signs = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
            if orientation not in signs:
                raise CheckError(f"block pin of {net}: orientation {orientation} not handled")
            sx, sy = signs[orientation]
            xs = (x + sx * box[0], x + sx * box[2])
            ys = (y + sy * box[1], y + sy * box[3])
            shapes[net]["pins"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = place + 5
        elif tokens[index] == "POLYGON":
            raise CheckError(f"block pin of {net}: polygon not handled")
        else:
            index += 1


def read_special_net(tokens, dbu, vias, net_shapes, connections):
    """Read the wires and vias of one special net."""
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            index = read_special_path(tokens, index + 1, dbu, vias, net_shapes)
        else:
            index += 1


def read_special_path(tokens, index, dbu, vias, net_shapes):
    """Read one path of a special wire: layer, width, options, then points and vias."""
    layer = tokens[index]
    width = int(tokens[index + 1]) / dbu
    index += 2
    while index < len(tokens) and tokens[index] == "+":
        if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        else:
            raise CheckError(f"special wire option {tokens[index + 1]} not handled")
    points = []
    last = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        if tokens[index] == "(":
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1]) / dbu
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2]) / dbu
            if tokens[index + 3] != ")":
                raise CheckError(f"special wire point with extension not handled: {' '.join(tokens[index:index + 5])}")
            last = (x, y)
            points.append(last)
            index += 4
        else:
            name = tokens[index]
            if name not in vias or last is None:
                raise CheckError(f"via {name} without a point or not defined in the DEF or the technology LEF")
            x, y = last
            add_via(net_shapes, name, vias[name], x, y)
            index += 1
    half = width / 2
    for start, end in zip(points, points[1:]):
        x1, x2 = sorted((start[0], end[0]))
        y1, y2 = sorted((start[1], end[1]))
        if x1 != x2 and y1 != y2:
            raise CheckError(f"diagonal special wire on {layer} not handled")
        net_shapes["rects"].append((layer, x1 - half, y1 - half, x2 + half, y2 + half, "wire"))
    return index


def add_via(net_shapes, name, via, x, y):
    cut_rects = []
    for layer, x1, y1, x2, y2 in via["rects"]:
        net_shapes["rects"].append((layer, x + x1, y + y1, x + x2, y + y2, name))
        cut_rects.append((layer, x + x1, y + y1, x + x2, y + y2))
    net_shapes["vias"].append({"name": name, "x": x, "y": y, "cuts": via["cuts"], "rects": cut_rects})


# Index shapes by place

def bins_of(x1, y1, x2, y2):
    for bx in range(math.floor(x1 / BIN_UM), math.floor(x2 / BIN_UM) + 1):
        for by in range(math.floor(y1 / BIN_UM), math.floor(y2 / BIN_UM) + 1):
            yield bx, by


def index_shapes(items, box_of):
    index = {}
    for item in items:
        for key in bins_of(*box_of(item)):
            index.setdefault(key, []).append(item)
    return index


def nearby(index, x, y):
    return index.get((math.floor(x / BIN_UM), math.floor(y / BIN_UM)), [])


# Judge the currents

def segment_width(layer_index, layer, x0, y0, x1, y1):
    """Return the widest supply shape on the layer that holds the whole segment, across the current's direction."""
    tolerance = 0.0015
    best = None
    for shape_layer, sx1, sy1, sx2, sy2, kind in nearby(layer_index, (x0 + x1) / 2, (y0 + y1) / 2):
        if shape_layer != layer:
            continue
        inside = all(sx1 - tolerance <= x <= sx2 + tolerance and sy1 - tolerance <= y <= sy2 + tolerance
                     for x, y in ((x0, y0), (x1, y1)))
        if not inside:
            continue
        if abs(y1 - y0) < tolerance:
            width = sy2 - sy1
        elif abs(x1 - x0) < tolerance:
            width = sx2 - sx1
        else:
            width = min(sx2 - sx1, sy2 - sy1)
        if best is None or width > best[0]:
            best = (width, kind)
    if best is not None:
        return best

    # Take a segment between two touching shapes, as inside a cell's supply pin, at the narrower of them
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        ends.append([shape for shape in nearby(layer_index, x, y) if shape[0] == layer and
                     shape[1] - tolerance <= x <= shape[3] + tolerance and shape[2] - tolerance <= y <= shape[4] + tolerance])
    for first in ends[0]:
        for second in ends[1]:
            apart = first[1] > second[3] + tolerance or second[1] > first[3] + tolerance or \
                first[2] > second[4] + tolerance or second[2] > first[4] + tolerance
            if apart:
                continue
            narrower = min((first, second), key=lambda shape: min(shape[3] - shape[1], shape[4] - shape[2]))
            width = min(narrower[3] - narrower[1], narrower[4] - narrower[2])
            if best is None or width > best[0]:
                best = (width, narrower[5])
    return best


def via_of(via_index, cut, x, y):
    """Return the via instance with this cut layer nearest to the point, if the point lies on or beside it."""
    best = None
    for via in nearby(via_index, x, y):
        if via["cut"] != cut:
            continue
        x1, y1, x2, y2 = via["box"]
        gap = math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2))
        if gap > VIA_MATCH_UM:
            continue
        distance = math.hypot(via["x"] - x, via["y"] - y)
        if best is None or distance < best[0]:
            best = (distance, via)
    return None if best is None else best[1]


def read_currents(path):
    """Yield (layer0, x0, y0, layer1, x1, y1, amperes) for each row of a signoff current file."""
    if not os.path.isfile(path):
        raise CheckError(f"current file {path} not found")
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path}: empty")
        header = [name.strip() for name in header]
        missing = [name for name in CSV_COLUMNS if name not in header]
        if missing:
            raise CheckError(f"{path}: columns missing: {', '.join(missing)} (found {', '.join(header)})")
        columns = [header.index(name) for name in CSV_COLUMNS]
        for line_number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}")
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (row[column] for column in columns)
                yield layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(amperes)
            except ValueError:
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}")


def judge_net(net, ir_dir, layout, layers, scale, share):
    """Return one entry per supply wire segment, via instance and tap of the net, with its ratio to the allowed current."""
    order = [layer["name"] for layer in layers]
    limits = {layer["name"]: layer["limit"] for layer in layers}
    types = {layer["name"]: layer["type"] for layer in layers}
    shapes = layout[net]
    layer_index = index_shapes(shapes["rects"], lambda rect: rect[1:5])
    for via in shapes["vias"]:
        cut_layers = [rect for rect in via["rects"] if types.get(rect[0]) == "CUT"]
        if len(cut_layers) != 1:
            raise CheckError(f"via {via['name']}: no single cut layer")
        via["cut"] = cut_layers[0][0]
        via["box"] = (min(rect[1] for rect in via["rects"]), min(rect[2] for rect in via["rects"]),
                      max(rect[3] for rect in via["rects"]), max(rect[4] for rect in via["rects"]))
        if via["cuts"] is None:
            via["cuts"] = sum(1 for rect in via["rects"] if types.get(rect[0]) == "CUT")
        via["amperes"] = 0.0
        via["resistors"] = 0
    via_index = index_shapes(shapes["vias"], lambda via: via["box"])

    entries = []
    unmatched = []
    path = os.path.join(ir_dir, f"{net}.current.csv")
    for layer0, x0, y0, layer1, x1, y1, amperes in read_currents(path):
        for layer in (layer0, layer1):
            if layer not in limits:
                raise CheckError(f"{path}: layer {layer} is not in the technology LEF")
            if limits[layer] is None:
                raise CheckError(f"layer {layer} has no DCCURRENTDENSITY in the technology LEF")
        if layer0 == layer1:
            found = segment_width(layer_index, layer0, x0, y0, x1, y1)
            if found is None:
                unmatched.append(f"{layer0} segment ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
                continue
            width, kind = found
            milliamperes = abs(amperes) * 1000 * scale
            allowed = share * limits[layer0] * width
            entries.append({"kind": "wire", "layer": layer0, "net": net, "ratio": milliamperes / allowed, "current_ma": milliamperes,
                            "allowed_ma": allowed, "where": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})",
                            "what": f"{width:.2f} um wide, {kind}"})
            continue
        low, high = sorted((order.index(layer0), order.index(layer1)))
        cuts_between = [name for name in order[low + 1:high] if types[name] == "CUT"]
        if len(cuts_between) != 1:
            raise CheckError(f"{path}: resistor from {layer0} to {layer1} crosses {len(cuts_between)} cut layers")
        # The analysis can put a via's upper node a row away from the array, so its resistor's middle lies off
        # the via; the ends are tried after the middle.
        via = None
        for x, y in (((x0 + x1) / 2, (y0 + y1) / 2), (x0, y0), (x1, y1)):
            via = via or via_of(via_index, cuts_between[0], x, y)
        if via is None:
            unmatched.append(f"{layer0}-{layer1} via at ({x0:.3f}, {y0:.3f})")
            continue
        via["amperes"] += abs(amperes)
        via["resistors"] += 1

    # Judge each via instance by its mean current per cut
    # The analysis splits a via array into several resistors; their sum is the array's current.
    for via in shapes["vias"]:
        if via["resistors"] == 0:
            continue
        cut = via["cut"]
        milliamperes = via["amperes"] * 1000 * scale / via["cuts"]
        allowed = share * limits[cut]
        entries.append({"kind": "via", "layer": cut, "net": net, "ratio": milliamperes / allowed, "current_ma": milliamperes,
                        "allowed_ma": allowed, "where": f"({via['x']:.2f}, {via['y']:.2f})",
                        "what": f"{via['name']}, {via['cuts']} cuts, per cut"})

    # Judge each tap by the whole current that enters it
    # The analysis holds the tap shape at the supply, so its own wire carries no current there. A bump can land
    # at one end, so the tap's whole current is taken across its narrow side.
    for layer, x1, y1, x2, y2 in shapes["pins"]:
        total = 0.0
        for via in shapes["vias"]:
            top = max((rect for rect in via["rects"]), key=lambda rect: order.index(rect[0]))
            if top[0] == layer and x1 <= via["x"] <= x2 and y1 <= via["y"] <= y2:
                total += via["amperes"]
        milliamperes = total * 1000 * scale
        width = min(x2 - x1, y2 - y1)
        allowed = share * limits[layer] * width
        entries.append({"kind": "tap", "layer": layer, "net": net, "ratio": milliamperes / allowed,
                        "current_ma": milliamperes, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2, "size": (x2 - x1, y2 - y1),
                        "allowed_ma": allowed, "where": f"({(x1 + x2) / 2:.2f}, {(y1 + y2) / 2:.2f})",
                        "what": f"tap {x2 - x1:.1f} x {y2 - y1:.1f} um, whole current across {width:.1f} um"})

    if unmatched:
        shown = "\n  ".join(unmatched[:10])
        raise CheckError(f"{net}: {len(unmatched)} resistors lie on no supply shape of the layout, first:\n  {shown}")
    return entries


# Report

def report(entries, layers, title, worst_count):
    order = [layer["name"] for layer in layers]
    by_layer = {}
    for entry in entries:
        by_layer.setdefault(entry["layer"], []).append(entry)
    print(title)
    for layer in sorted(by_layer, key=order.index):
        print(f"  {layer}: worst {min(worst_count, len(by_layer[layer]))} of {len(by_layer[layer])}")
        for entry in sorted(by_layer[layer], key=lambda entry: -entry["ratio"])[:worst_count]:
            print(f"    {entry['ratio']:7.3f}  {entry['current_ma']:9.4f} mA of {entry['allowed_ma']:9.4f} mA  "
                  f"{entry['net']} {entry['where']} {entry['what']}")
    print("  Summary by layer (ratio = current at the scaled power / allowed current)")
    print(f"    {'layer':<10} {'items':>8} {'max ratio':>10} {'max current':>14}  place")
    for layer in sorted(by_layer, key=order.index):
        worst = max(by_layer[layer], key=lambda entry: entry["ratio"])
        print(f"    {layer:<10} {len(by_layer[layer]):>8} {worst['ratio']:>10.3f} {worst['current_ma']:>11.4f} mA  "
              f"{worst['net']} {worst['where']}")
    return [entry for entry in entries if entry["ratio"] >= 1.0]


def judge_run(ir_dir, def_path, nets, layers, tech_vias, macros, scale, share):
    layout = read_layout(def_path, tech_vias, macros, nets)
    entries = []
    for net in nets:
        print(f"Reading {os.path.join(ir_dir, net + '.current.csv')}")
        entries.extend(judge_net(net, ir_dir, layout, layers, scale, share))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the LEF's DC limits")
    parser.add_argument("--ir-dir", required=True, help="the sign-off run's ir folder with NET.current.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the IR analysis read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="*", default=[], help="LEFs of the cells and macros, for their supply pins")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="power scale over the analysed workload")
    parser.add_argument("--share", type=float, default=0.35, help="share of the LEF limit allowed")
    parser.add_argument("--info-ir-dir", help="ir folder of a run reported as information only")
    parser.add_argument("--info-def", help="the layout of that run")
    parser.add_argument("--info-name", default="BIST")
    arguments = parser.parse_args()

    try:
        print(f"Reading limits from {arguments.tech_lef}")
        layers = read_layers(arguments.tech_lef)
        if not any(layer["limit"] is not None for layer in layers):
            raise CheckError(f"LEF {arguments.tech_lef}: no DCCURRENTDENSITY")
        for layer in layers:
            if layer["limit"] is not None:
                unit = "mA per cut" if layer["type"] == "CUT" else "mA per um"
                print(f"  {layer['name']}: {layer['limit']:g} {unit}, allowed {arguments.share * layer['limit']:g}")
        tech_vias = read_tech_vias(arguments.tech_lef)
        macros = read_macros(arguments.cell_lef)
        print(f"Reading the layout {arguments.def_path}")
        entries = judge_run(arguments.ir_dir, arguments.def_path, arguments.nets, layers, tech_vias,
                            macros, arguments.scale, arguments.share)
        title = (f"Current density at {arguments.scale:g} x the analysed power, against {arguments.share:g} x the LEF limit")
        violations = report(entries, layers, title, WORST_COUNT)
    except CheckError as error:
        print(f"current density: {error}")
        print("current density: FAIL (the check could not run)")
        return 1

    report_information(arguments, layers, tech_vias, macros)

    if violations:
        for entry in sorted(violations, key=lambda entry: -entry["ratio"])[:20]:
            print(f"  over: {entry['layer']} {entry['ratio']:.3f}, {entry['current_ma']:.4f} mA of {entry['allowed_ma']:.4f} mA, "
                  f"{entry['net']} {entry['where']} {entry['what']}")
        print(f"current density: FAIL, {len(violations)} wires, vias or taps at or over the allowed current")
        return 1
    worst = max(entries, key=lambda entry: entry["ratio"])
    print(f"current density: PASS, worst ratio {worst['ratio']:.3f} on {worst['layer']} ({worst['net']} {worst['where']})")
    return 0


def report_information(arguments, layers, tech_vias, macros):
    """Report a second run, such as the BIST workload, without judging it."""
    name = arguments.info_name
    if not arguments.info_ir_dir or not os.path.isdir(arguments.info_ir_dir):
        print(f"{name} case: not run (no IR run of that workload found)")
        return
    try:
        entries = judge_run(arguments.info_ir_dir, arguments.info_def or arguments.def_path, arguments.nets,
                            layers, tech_vias, macros, arguments.scale, arguments.share)
    except CheckError as error:
        print(f"{name} case: not read: {error}")
        return
    over = report(entries, layers, f"{name} case, for information: same scale and share", 3)
    worst = max(entries, key=lambda entry: entry["ratio"])
    print(f"{name} case: worst ratio {worst['ratio']:.3f} on {worst['layer']}, {len(over)} at or over the allowed "
          f"current (information, not judged)")


if __name__ == "__main__":
    sys.exit(main())
