#!/usr/bin/env python3
# Changed masks between two GDS files

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
METHOD = [
    "Method: exact comparison by cell, without flattening. The top cells are compared with each other, and every",
    "other cell with the cell of the same name in the other file, where both files hold it. On each layer a",
    "cell's own shapes are compared as sorted lists of polygons (boxes and paths taken as polygons) and texts.",
    "Its instances are compared as sorted lists of cell name and transformation, and an instance found in one",
    "file only counts on every layer that its cell's hierarchy holds (a via cell holds the via and both metals).",
    "Two shape lists that draw the same area in other pieces count as a change.",
]


class CompareError(Exception):
    pass


# Read the kit's layer names

def read_layer_names(path):
    if not os.path.isfile(path):
        raise CompareError(f"layer properties {path} not found")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"layer properties {path} are unreadable: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        try:
            layer, datatype = (int(value) for value in source.split("@")[0].strip().split("/"))
        except ValueError:
            raise CompareError(f"layer properties {path}: cannot parse source '{source}' of {name}")
        names[(layer, datatype)] = name[:-len(".drawing")] if name.endswith(".drawing") else name
    if not names:
        raise CompareError(f"layer properties {path} name no layer")
    return names


# Read a GDS file

def read_gds(path):
    if not os.path.isfile(path):
        raise CompareError(f"GDS {path} not found")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise CompareError(f"GDS {path} does not begin with a GDS header record")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"GDS {path} is unreadable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"GDS {path} has {len(tops)} top cells, one expected")
    return layout


class Side:
    """One file's layout, indexed by layer and by cell."""

    def __init__(self, path):
        start = time.time()
        self.path = path
        self.layout = read_gds(path)
        self.top = self.layout.top_cell()
        self.names = [self.layout.cell_name(index) for index in range(self.layout.cells())]
        self.layers = {}
        for layer_index in self.layout.layer_indexes():
            info = self.layout.get_info(layer_index)
            self.layers[(info.layer, info.datatype)] = layer_index
        self.cells = {self.names[index]: index for index in self.top.called_cells()}
        self.held = {}
        print(f"  {path}: {len(self.cells) + 1} cells, {self.top.child_instances()} instances in the top cell, "
              f"{time.time() - start:.1f} s")

    def shapes(self, cell, layer):
        """Return a cell's own shapes on one layer as a sorted list."""
        if layer not in self.layers:
            return []
        keys = []
        for shape in cell.shapes(self.layers[layer]).each():
            if shape.is_text():
                keys.append(f"text {shape.text}")
            elif shape.polygon is not None:
                keys.append(str(shape.polygon))
            else:
                keys.append(str(shape))
        keys.sort()
        return keys

    def instances(self, cell):
        keys = []
        for instance in cell.each_inst():
            key = (self.names[instance.cell_index], str(instance.cplx_trans))
            if instance.is_regular_array():
                key += (str(instance.a), str(instance.b), instance.na, instance.nb)
            keys.append(key)
        keys.sort()
        return keys

    def held_layers(self, cell_index):
        """Return the layers that a cell and every cell below it draw on."""
        if cell_index not in self.held:
            cell = self.layout.cell(cell_index)
            layers = {layer for layer, index in self.layers.items() if not cell.shapes(index).is_empty()}
            for child in cell.each_child_cell():
                layers |= self.held_layers(child)
            self.held[cell_index] = layers
        return self.held[cell_index]


# Compare two cells layer by layer and instance by instance

def count_differences(base_keys, changed_keys):
    base_count = collections.Counter(base_keys)
    changed_count = collections.Counter(changed_keys)
    return base_count - changed_count, changed_count - base_count


def compare_cell(base, changed, base_cell, changed_cell, layers, record):
    name = base_cell.name
    for layer in layers:
        base_keys = base.shapes(base_cell, layer)
        changed_keys = changed.shapes(changed_cell, layer)
        if base_keys != changed_keys:
            removed, added = count_differences(base_keys, changed_keys)
            record[layer]["shapes"] += sum(removed.values()) + sum(added.values())
            record[layer]["cells"].add(name)

    base_keys = base.instances(base_cell)
    changed_keys = changed.instances(changed_cell)
    if base_keys == changed_keys:
        return
    removed, added = count_differences(base_keys, changed_keys)
    for side, differences in ((base, removed), (changed, added)):
        for key, count in differences.items():
            for layer in side.held_layers(side.layout.cell_by_name(key[0])):
                record[layer]["instances"] += count
                record[layer]["cells"].add(name)
                record[layer]["masters"].add(key[0])


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts.")
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--changed", required=True, help="GDS after the change")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = time.time()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        names = read_layer_names(arguments.layers)
        print("Reading the GDS files")
        base = Side(arguments.base)
        changed = Side(arguments.changed)
        if abs(base.layout.dbu - changed.layout.dbu) > 1e-12:
            raise CompareError(f"database units differ: {base.layout.dbu} and {changed.layout.dbu} um")
    except CompareError as error:
        print(f"changed masks: {error}")
        print("changed masks: FAIL")
        return 1

    # Layers drawn in either file
    layers = sorted(base.held_layers(base.top.cell_index()) | changed.held_layers(changed.top.cell_index()))
    record = {layer: {"shapes": 0, "instances": 0, "cells": set(), "masters": set()} for layer in layers}

    # Top cells, then the cells that both files hold
    print(f"Comparing the top cells on {len(layers)} layers")
    compare_cell(base, changed, base.top, changed.top, layers, record)
    common = sorted(set(base.cells) & set(changed.cells))
    print(f"Comparing {len(common)} cells that both files hold")
    for name in common:
        compare_cell(base, changed, base.layout.cell(base.cells[name]), changed.layout.cell(changed.cells[name]),
                     layers, record)
    base_only = sorted(set(base.cells) - set(changed.cells))
    changed_only = sorted(set(changed.cells) - set(base.cells))

    # Write the table and the summary
    def label(layer):
        return f"{names.get(layer, 'unnamed')} {layer[0]}/{layer[1]}"

    changed_layers = [layer for layer in layers if record[layer]["shapes"] or record[layer]["instances"]]
    unchanged_layers = [layer for layer in layers if layer not in changed_layers]
    lines = [f"# Changed masks of {base.top.name}", f"# base:    {arguments.base}", f"# changed: {arguments.changed}"]
    lines += [f"# {line}" for line in METHOD]
    lines.append(f"# Cells only in the base: {', '.join(base_only) or 'none'}")
    lines.append(f"# Cells only in the changed file: {', '.join(changed_only) or 'none'}")
    lines.append("")
    lines.append(f"{'layer':<9} {'name':<20} {'state':<10} {'shapes':>7} {'instances':>9}  cells (instance masters)")
    for layer in layers:
        entry = record[layer]
        state = "changed" if layer in changed_layers else "unchanged"
        where = ", ".join(sorted(entry["cells"]))
        if entry["masters"]:
            where += f" ({', '.join(sorted(entry['masters']))})"
        number = f"{layer[0]}/{layer[1]}"
        lines.append(f"{number:<9} {names.get(layer, 'unnamed'):<20} "
                     f"{state:<10} {entry['shapes']:>7} {entry['instances']:>9}  {where}".rstrip())
    lines.append("")
    lines.append(f"Masks that change ({len(changed_layers)}): {', '.join(label(layer) for layer in changed_layers) or 'none'}")
    lines.append(f"Masks that do not change ({len(unchanged_layers)}): "
                 f"{', '.join(label(layer) for layer in unchanged_layers) or 'none'}")
    with open(arguments.out + ".partial", "w") as report:
        report.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".partial", arguments.out)

    print("\n".join(lines[-2:]))
    print(f"changed masks: {len(changed_layers)} of {len(layers)} layers changed, written to {arguments.out} "
          f"in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
