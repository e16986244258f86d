#!/usr/bin/env python3
# Spare cell check

import argparse
import csv
import math
import os
import sys

MAX_OFFSET_UM = 60.0
MAX_UNIT_DISTANCE_UM = 200.0
MAX_TIE_LOADS = 8
SHOWN_FAULTS = 10
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}


class CheckError(Exception):
    pass


# Read the plan, the mix and the list of taken spares

def read_csv(path, columns, title):
    if not os.path.isfile(path):
        raise CheckError(f"{title} {path} not found")
    with open(path, newline="") as table:
        reader = csv.DictReader(line for line in table if not line.startswith("#"))
        if reader.fieldnames is None or [name.strip() for name in reader.fieldnames] != columns:
            raise CheckError(f"{title} {path}: columns {reader.fieldnames}, expected {','.join(columns)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or any(row[column] is None for column in columns):
                raise CheckError(f"{title} {path}, line {number}: {len(columns)} fields expected")
            rows.append((number, {column: row[column].strip() for column in columns}))
    return rows


def read_plan(path):
    plan = {}
    for number, row in read_csv(path, ["cluster", "x_um", "y_um", "origin"], "plan"):
        name = row["cluster"]
        if not name or "_" in name or name in plan:
            raise CheckError(f"plan {path}, line {number}: cluster name '{name}' is empty, holds '_' or repeats")
        if row["origin"] not in ("grid", "added"):
            raise CheckError(f"plan {path}, line {number}: origin '{row['origin']}' is neither grid nor added")
        try:
            plan[name] = (float(row["x_um"]), float(row["y_um"]), row["origin"])
        except ValueError:
            raise CheckError(f"plan {path}, line {number}: no number in '{row['x_um']}' or '{row['y_um']}'")
    if not plan:
        raise CheckError(f"plan {path} holds no cluster")
    return plan


def read_mix(path):
    mix = {}
    for number, row in read_csv(path, ["function", "cell", "count"], "mix"):
        function = row["function"]
        if not function or "_" in function or function in mix:
            raise CheckError(f"mix {path}, line {number}: function '{function}' is empty, holds '_' or repeats")
        try:
            count = int(row["count"])
        except ValueError:
            raise CheckError(f"mix {path}, line {number}: count '{row['count']}' is no integer")
        if count < 1:
            raise CheckError(f"mix {path}, line {number}: count {count}")
        mix[function] = (row["cell"], count)
    if not mix:
        raise CheckError(f"mix {path} holds no function")
    return mix


def read_used(path):
    if not os.path.isfile(path):
        raise CheckError(f"list of taken spares {path} not found")
    with open(path) as listing:
        return {line.split("#")[0].strip() for line in listing} - {""}


def split_lines(lines):
    """Yield each line that holds a field, with its fields, ';' standing apart."""
    for line in lines:
        fields = line.replace(";", " ; ").split()
        if fields:
            yield line, fields


# Read the cell library: class, size and signal pins of each master

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        macro = None
        pin = None
        properties = False
        with open(path) as library:
            for line, fields in split_lines(library):
                key = fields[0]
                if properties or key == "PROPERTYDEFINITIONS":
                    properties = fields != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if key == "MACRO" and len(fields) > 1:
                        macro = fields[1]
                        current = {"class": "", "size": None, "inputs": [], "outputs": []}
                    continue
                if pin is not None:
                    if key == "END" and fields[1:2] == [pin]:
                        pin = None
                    elif key == "DIRECTION":
                        direction = fields[1]
                    elif key == "USE":
                        use = fields[1]
                    if pin is None and use in ("SIGNAL", "CLOCK"):
                        if direction == "INPUT":
                            current["inputs"].append(pin_name)
                        elif direction == "OUTPUT":
                            current["outputs"].append(pin_name)
                    continue
                if key == "END" and fields[1:2] == [macro]:
                    if current["size"] is None:
                        raise CheckError(f"LEF {path}: macro {macro} has no SIZE")
                    masters[macro] = current
                    macro = None
                elif key == "PIN" and len(fields) > 1:
                    pin = pin_name = fields[1]
                    direction = None
                    use = "SIGNAL"
                elif key == "CLASS":
                    current["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif key == "SIZE":
                    try:
                        current["size"] = (float(fields[1]), float(fields[3]))
                    except (IndexError, ValueError):
                        raise CheckError(f"LEF {path}: cannot parse '{line.strip()}'")
        if macro is not None:
            raise CheckError(f"LEF {path}: macro {macro} has no end")
    if not masters:
        raise CheckError(f"no macro in {' '.join(paths)}")
    return masters


# Read the layout: outline, components and the connections of every net

def statement_tokens(lines, path, section, head_only=False):
    """Yield the tokens of each statement of a section, from '-' to ';'.

    With head_only, a statement's tokens end at its first '+', which keeps a net's routing out.
    """
    tokens = []
    cut = False
    for line, fields in lines:
        if fields[:2] == ["END", section]:
            if tokens:
                raise CheckError(f"{path}: statement without ';' in {section}: {' '.join(tokens)[:80]}")
            return
        if not tokens and fields[0] != "-":
            raise CheckError(f"{path}: cannot parse '{line.strip()[:80]}' in {section}")
        if not cut:
            if head_only and "+" in fields:
                tokens += fields[:fields.index("+")] + ["+"]
                cut = True
            else:
                tokens += fields
        if fields[-1] == ";":
            if cut:
                tokens.append(";")
            yield tokens
            tokens = []
            cut = False
    raise CheckError(f"{path}: section {section} has no end")


def parse_component(tokens, path):
    if len(tokens) < 4:
        raise CheckError(f"{path}: cannot parse component '{' '.join(tokens)[:80]}'")
    name, master = tokens[1], tokens[2]
    status = "UNPLACED"
    x = y = None
    orient = "N"
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in PLACEMENTS:
            status = tokens[index + 1]
            if status == "UNPLACED":
                break
            try:
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ValueError
                x = int(tokens[index + 3])
                y = int(tokens[index + 4])
                orient = tokens[index + 6]
            except (IndexError, ValueError):
                raise CheckError(f"{path}: cannot parse the placement of component {name}")
            break
    return name, master, status, x, y, orient


def parse_connections(tokens, path):
    connections = []
    index = 2
    while tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise CheckError(f"{path}: cannot parse the connections of net {tokens[1]}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return connections


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    layout = {"units": None, "die": None, "components": {}, "nets": {}}
    seen = set()
    with open(path) as design:
        lines = split_lines(design)
        for line, fields in lines:
            key = fields[0]
            if key == "UNITS":
                try:
                    layout["units"] = int(fields[3])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot parse '{line.strip()}'")
            elif key == "DIEAREA":
                try:
                    values = [int(field) for field in fields[1:] if field not in ("(", ")", ";")]
                except ValueError:
                    raise CheckError(f"{path}: cannot parse '{line.strip()}'")
                layout["die"] = list(zip(values[0::2], values[1::2]))
            elif key in ("COMPONENTS", "NETS"):
                try:
                    declared = int(fields[1])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot parse '{line.strip()}'")
                seen.add(key)
                statements = 0
                for tokens in statement_tokens(lines, path, key, head_only=(key == "NETS")):
                    statements += 1
                    if key == "COMPONENTS":
                        name, *placement = parse_component(tokens, path)
                        layout["components"][name] = placement
                    else:
                        layout["nets"][tokens[1]] = parse_connections(tokens, path)
                if statements != declared:
                    raise CheckError(f"{path}: {statements} statements in {key}, {declared} declared")
            elif fields[:2] == ["END", "DESIGN"]:
                seen.add("END DESIGN")
    for part in ("units", "die"):
        if layout[part] is None:
            raise CheckError(f"{path}: no {part.upper() if part == 'units' else 'DIEAREA'}")
    for section in ("COMPONENTS", "NETS", "END DESIGN"):
        if section not in seen:
            raise CheckError(f"{path}: no {section}")
    return layout


def inner_corner(die):
    """Return the corner of an L outline that lies inside its bounding box."""
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    inner = [(x, y) for x, y in die if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if len(die) != 6 or len(inner) != 1:
        raise CheckError(f"the outline is no L: {len(die)} corners, {len(inner)} inside its box")
    return inner[0]


# Index the layout

class Layout:
    def __init__(self, layout, masters):
        self.units = layout["units"]
        self.die = layout["die"]
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.masters = masters
        for name, (master, status, x, y, orient) in self.components.items():
            if master not in masters:
                raise CheckError(f"component {name}: master {master} is in no LEF")
        self.pin_net = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in self.components:
                    raise CheckError(f"net {net} names component {instance}, which the layout does not hold")
                if (instance, pin) in self.pin_net:
                    raise CheckError(f"pin {instance} {pin} is on nets {self.pin_net[(instance, pin)]} and {net}")
                self.pin_net[(instance, pin)] = net

    def master(self, instance):
        return self.masters[self.components[instance][0]]

    def is_output(self, instance, pin):
        return pin in self.master(instance)["outputs"]

    def centre(self, instance):
        master, status, x, y, orient = self.components[instance]
        if x is None:
            return None
        width, height = self.masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]
                if instance != "PIN" and self.is_output(instance, pin)]

    def describe(self, connection):
        instance, pin = connection
        return f"port {pin}" if instance == "PIN" else f"{instance} {pin}"


# Name the spares

def parse_spare(name):
    """Return (cluster, function, index) of a name spare_<cluster>_<function>_<index>, or None."""
    parts = name.split("_")
    if len(parts) != 4 or parts[0] != "spare" or not parts[3].isdigit():
        return None
    return parts[1], parts[2], int(parts[3])


def expected_spares(plan, mix):
    spares = {}
    for cluster in plan:
        for function, (cell, count) in mix.items():
            for index in range(count):
                spares[f"spare_{cluster}_{function}_{index}"] = (cluster, function, cell)
    return spares


def rtl_named(name, master):
    """Tell whether a cell keeps an RTL name: a unit prefix, and a last part that the flow did not make."""
    if "." not in name or master["class"].startswith("BLOCK") or not master["outputs"] or not master["inputs"]:
        return False
    last = name.rsplit(".", 1)[1]
    parts = last.split("_")
    if last.startswith("_") and last.endswith("_") and last.strip("_").isdigit():
        return False
    return not (parts[0] == "u" and len(parts) > 2 and parts[-1].isdigit())


# Report

class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def verdict(self, name, figure, faults):
        self.count += 1
        if faults:
            self.failed.append(name)
        print(f"{'FAIL' if faults else 'PASS'} {name}: {figure}")
        for fault in faults[:SHOWN_FAULTS]:
            print(f"  {fault}")
        if len(faults) > SHOWN_FAULTS:
            print(f"  ... {len(faults) - SHOWN_FAULTS} more")


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        cells = [f"{str(cell):<{width}}" if column == 0 else f"{str(cell):>{width}}"
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  " + "  ".join(cells).rstrip())


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


class SpareCheck:
    def __init__(self, layout, plan, mix, used):
        self.layout = layout
        self.plan = plan
        self.mix = mix
        self.used = used
        self.expected = expected_spares(plan, mix)
        unknown = sorted(used - set(self.expected))
        if unknown:
            raise CheckError(f"the list of taken spares names {len(unknown)} cells that are no spares of the plan, "
                             f"first {unknown[0]}")
        self.named = sorted(name for name in layout.components if name.startswith("spare_"))
        self.present = [name for name in self.named if name in self.expected]
        self.members = {cluster: [] for cluster in plan}
        for name in self.present:
            self.members[self.expected[name][0]].append(name)
        for cluster, names in self.members.items():
            if not names:
                raise CheckError(f"cluster {cluster} of the plan has no cell in the layout")
        self.tie_functions = set()
        self.flop_functions = set()
        for function, (cell, count) in mix.items():
            master = layout.masters[cell]
            if not master["inputs"] and len(master["outputs"]) == 1:
                self.tie_functions.add(function)
            if "CLK" in master["inputs"]:
                self.flop_functions.add(function)
        if not self.tie_functions:
            raise CheckError("the mix holds no tie cell")
        self.corner_y = inner_corner(layout.die)[1] / layout.units
        self.report = Report()

    def region(self, cluster):
        return "left arm" if self.plan[cluster][1] > self.corner_y else "bottom arm"

    def pins(self, direction, ties=False, functions=None):
        """Yield (spare, pin) for the inputs or outputs of the spares that no ECO has taken, ties or others."""
        for name in self.present:
            function = self.expected[name][1]
            if name in self.used or (function in self.tie_functions) != ties \
                    or (functions is not None and function not in functions):
                continue
            for pin in self.layout.master(name)[direction]:
                yield name, pin

    def tie_fault(self, name, pin):
        """Say why a spare's input is not tied to a tie cell of its cluster, or return None."""
        cluster = self.expected[name][0]
        net = self.layout.pin_net.get((name, pin))
        if net is None:
            return "unconnected"
        ports = [pin_name for instance, pin_name in self.layout.nets[net] if instance == "PIN"]
        if ports:
            return f"net {net} holds port {ports[0]}"
        drivers = self.layout.drivers(net)
        if len(drivers) != 1:
            return f"net {net} has {len(drivers)} drivers"
        spare = parse_spare(drivers[0][0])
        if spare is None or spare[0] != cluster or spare[1] not in self.tie_functions:
            return f"on net {net}, driven by {self.layout.describe(drivers[0])}, not by a tie of {cluster}"
        return None

    def load_fault(self, name, pin):
        """Say what an output of a spare drives, or return None."""
        net = self.layout.pin_net.get((name, pin))
        if net is None:
            return None
        loads = [connection for connection in self.layout.nets[net] if connection != (name, pin)]
        if loads:
            noun = "load" if len(loads) == 1 else "loads"
            return f"drives net {net} with {len(loads)} {noun}, first {self.layout.describe(loads[0])}"
        return None

    def output_faults(self, functions=None, role=None):
        """Count the outputs of spares that no ECO has taken, those unconnected, and list the loaded ones."""
        outputs = 0
        unconnected = 0
        faults = []
        for name, pin in self.pins("outputs", functions=functions):
            outputs += 1
            if (name, pin) not in self.layout.pin_net:
                unconnected += 1
            reason = self.load_fault(name, pin)
            if reason:
                faults.append(f"{name} {pin}: {role} ({reason})" if role else f"{name} {pin}: {reason}")
        return outputs, unconnected, faults

    # Count the spares by function
    def check_counts(self):
        print("Checking counts by function")
        functions = list(self.mix)
        counts = {cluster: dict.fromkeys(functions, 0) for cluster in self.plan}
        for name in self.named:
            spare = parse_spare(name)
            if spare and spare[0] in counts and spare[1] in functions:
                counts[spare[0]][spare[1]] += 1
        faults = []
        rows = []
        regions = {}
        for cluster, (x, y, origin) in self.plan.items():
            region = self.region(cluster)
            row = [counts[cluster][function] for function in functions]
            rows.append([cluster, region, origin, f"{x:.1f}", f"{y:.1f}", *row, sum(row)])
            totals = regions.setdefault(region, [0] * (len(functions) + 1))
            totals[0] += 1
            for column, count in enumerate(row, start=1):
                totals[column] += count
            for function in functions:
                if counts[cluster][function] != self.mix[function][1]:
                    faults.append(f"{cluster} {function}: {counts[cluster][function]} of {self.mix[function][1]}")
        print_table(["cluster", "region", "origin", "x um", "y um", *functions, "cells"], rows)

        print(f"Spares by region (the inner corner lies at y {self.corner_y:.1f} um)")
        overall = [0] * (len(functions) + 1)
        rows = []
        for region in sorted(regions):
            totals = regions[region]
            overall = [a + b for a, b in zip(overall, totals)]
            rows.append([region, *totals, sum(totals[1:])])
        rows.append(["all", *overall, sum(overall[1:])])
        print_table(["region", "clusters", *functions, "cells"], rows)

        fillers = sum(1 for master, *rest in self.layout.components.values()
                      if "SPACER" in self.layout.masters[master]["class"])
        others = len(self.layout.components) - fillers
        share = 100.0 * len(self.named) / others if others else 0.0
        per_cluster = sum(count for cell, count in self.mix.values())
        self.report.verdict("counts", f"{len(self.plan)} clusters of {per_cluster} cells, {len(self.named)} spares, "
                            f"{share:.2f}% of {others} non-filler instances", faults)

    # Tie every input to a tie cell of the cluster
    def check_ties(self):
        print("Checking tied inputs and tie nets")
        faults = []
        inputs = 0
        for name, pin in self.pins("inputs"):
            inputs += 1
            reason = self.tie_fault(name, pin)
            if reason:
                faults.append(f"{name} {pin}: {reason}")

        nets = 0
        most = 0
        for name, pin in self.pins("outputs", ties=True):
            cluster = self.expected[name][0]
            net = self.layout.pin_net.get((name, pin))
            if net is None:
                continue
            nets += 1
            loads = [connection for connection in self.layout.nets[net] if connection != (name, pin)]
            most = max(most, len(loads))
            if len(loads) > MAX_TIE_LOADS:
                faults.append(f"{net}: {len(loads)} loads, at most {MAX_TIE_LOADS}")
            for instance, load_pin in loads:
                spare = parse_spare(instance)
                if instance == "PIN" or spare is None or spare[0] != cluster or self.layout.is_output(instance, load_pin):
                    faults.append(f"{net}: loads {self.layout.describe((instance, load_pin))}, "
                                  f"which is no spare input of {cluster}")
        self.report.verdict("ties", f"{inputs} spare inputs, {nets} tie nets with at most {most} loads "
                            f"(limit {MAX_TIE_LOADS})", faults)

    # Leave every output unloaded
    def check_outputs(self):
        print("Checking unloaded outputs")
        outputs, unconnected, faults = self.output_faults()
        self.report.verdict("outputs", f"{outputs} spare outputs, {unconnected} unconnected, "
                            f"{outputs - unconnected} on nets of their own", faults)

    # Keep the flops off the clock trees and scan chains
    def check_flops(self):
        print("Checking spare flops off the clock trees and scan chains")
        faults = []
        flops = set()
        roles = {"CLK": "clock not tied off", "SCE": "scan enable not tied off", "SCD": "scan data not tied off"}
        for name, pin in self.pins("inputs", functions=self.flop_functions):
            flops.add(name)
            reason = self.tie_fault(name, pin) if pin in roles else None
            if reason:
                faults.append(f"{name} {pin}: {roles[pin]} ({reason})")
        faults += self.output_faults(self.flop_functions, "output loaded")[2]
        self.report.verdict("flops", f"{len(flops)} spare flops with clock, scan enable and scan data tied off "
                            f"and outputs unloaded", faults)

    # Place each spare beside its plan point, as the mix's master
    def check_placement(self):
        print("Checking placement and masters")
        faults = []
        worst = (0.0, "")
        for name in self.present:
            cluster, function, cell = self.expected[name]
            master, status, x, y, orient = self.layout.components[name]
            if master != cell:
                faults.append(f"{name} is a {master}, the mix says {cell}")
            if status not in ("PLACED", "FIXED"):
                faults.append(f"{name} is {status}")
                continue
            point = self.plan[cluster][:2]
            offset = distance(self.layout.centre(name), point)
            worst = max(worst, (offset, name))
            if offset > MAX_OFFSET_UM:
                faults.append(f"{name} lies {offset:.1f} um from the plan point of {cluster} "
                              f"({point[0]:.1f} {point[1]:.1f}), at most {MAX_OFFSET_UM:.0f} um")
        self.report.verdict("placement", f"{len(self.present)} spares placed, {len(self.used)} of them taken; "
                            f"worst {worst[0]:.1f} um from its plan point ({worst[1]}), at most "
                            f"{MAX_OFFSET_UM:.0f} um", faults)

    # Measure each unit's logic to the farthest cell of its nearest cluster
    def check_units(self):
        print("Checking the distance from each unit's logic to a whole cluster")
        clusters = []
        for cluster, names in self.members.items():
            centres = [self.layout.centre(name) for name in names if self.layout.centre(name) is not None]
            if not centres:
                raise CheckError(f"cluster {cluster} has no placed cell")
            middle = (sum(x for x, y in centres) / len(centres), sum(y for x, y in centres) / len(centres))
            clusters.append((cluster, middle, centres))

        units = {}
        faults = []
        for name, (master, status, x, y, orient) in self.layout.components.items():
            if name.startswith("spare_") or not rtl_named(name, self.layout.masters[master]):
                continue
            unit = name.split(".", 1)[0]
            centre = self.layout.centre(name)
            if centre is None:
                faults.append(f"{unit}: {name} is not placed")
                continue

            # The farthest cell lies at least as far as the cluster's centroid, so nearer centroids go first.
            best = (math.inf, "")
            for reach, cluster, centres in sorted((distance(centre, middle), cluster, centres)
                                                  for cluster, middle, centres in clusters):
                if reach >= best[0]:
                    break
                farthest = max(distance(centre, point) for point in centres)
                best = min(best, (farthest, cluster))
            entry = units.setdefault(unit, [0, (-1.0, "", "")])
            entry[0] += 1
            entry[1] = max(entry[1], (best[0], name, best[1]))
        if not units:
            raise CheckError("the layout holds no RTL-named cell of a unit")

        rows = []
        for unit in sorted(units):
            cells, (worst, name, cluster) = units[unit]
            over = worst > MAX_UNIT_DISTANCE_UM
            rows.append([unit, cells, f"{worst:.1f}", cluster, name, "over" if over else "ok"])
            if over:
                faults.append(f"{unit}: {name} is {worst:.1f} um from the farthest cell of {cluster}, "
                              f"the nearest cluster")
        print_table(["unit", "cells", "worst um", "cluster", "worst cell", "limit"], rows)
        worst = max(units.values(), key=lambda entry: entry[1][0])[1]
        self.report.verdict("unit distance", f"{sum(entry[0] for entry in units.values())} cells of {len(units)} units, "
                            f"worst {worst[0]:.1f} um ({worst[1]}), at most {MAX_UNIT_DISTANCE_UM:.0f} um", faults)

    # Match the spare names to the plan
    def check_names(self):
        print("Checking spare names against the plan")
        faults = [f"{name}: missing" for name in sorted(set(self.expected) - set(self.present))]
        outside = [name for name in self.named if name not in self.expected]
        faults += [f"{name}: no spare of the plan" for name in outside]
        self.report.verdict("names", f"{len(self.present)} of {len(self.expected)} spares found, "
                            f"{len(outside)} cells named spare_* outside the plan", faults)

    def run(self):
        if self.used:
            print(f"Spares taken by an ECO, checked for place and master only: {len(self.used)}")
        self.check_counts()
        self.check_ties()
        self.check_outputs()
        self.check_flops()
        self.check_placement()
        self.check_units()
        self.check_names()
        return self.report


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against their plan and mix")
    parser.add_argument("--def", dest="layout", required=True, help="the layout DEF")
    parser.add_argument("--plan", required=True, help="plan of the clusters: cluster,x_um,y_um,origin")
    parser.add_argument("--mix", required=True, help="cells of a cluster: function,cell,count")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the layout's masters")
    parser.add_argument("--used", help="spares that an ECO has taken, one name a line")
    arguments = parser.parse_args()

    try:
        print(f"Reading {arguments.plan} and {arguments.mix}")
        plan = read_plan(arguments.plan)
        mix = read_mix(arguments.mix)
        used = read_used(arguments.used) if arguments.used else set()
        print(f"Reading {' '.join(arguments.lef)}")
        masters = read_lef(arguments.lef)
        for function, (cell, count) in mix.items():
            if cell not in masters:
                raise CheckError(f"mix cell {cell} of {function} is in no LEF")
        print(f"Reading {arguments.layout}")
        layout = Layout(read_def(arguments.layout), masters)
        print(f"  {len(layout.components)} components, {len(layout.nets)} nets")
        report = SpareCheck(layout, plan, mix, used).run()
    except CheckError as error:
        print(f"spare check: {error}")
        print("spare check: FAIL (the check could not run)")
        return 2

    if report.failed:
        print(f"spare check: FAIL, {len(report.failed)} of {report.count} checks failed ({', '.join(report.failed)})")
        return 1
    print(f"spare check: PASS, {report.count} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
