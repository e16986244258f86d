#!/usr/bin/env python3
# Peak power by group, unit, clock gate and register

import argparse
import csv
import json
import math
import os
import re
import statistics
import sys
from collections import defaultdict

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
WINDOW_NOTE = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns")
GROUPS = ("clock tree buffers", "clock gates", "registers", "other logic", "SRAMs")
CLOCKS = ("clk_link", "clk_pix", "clk_axi")
GATE_CELL = "sg13g2_slgcp_1"
SUPPLY_V = 1.2
# Setup slack that a cell must keep after downsizing, about 10% of the link period
SLACK_MARGIN_NS = 1.0
UNIT_ORDER = (["u_ingest%d" % index for index in range(5)]
              + ["u_slot_%d_%d" % (source, slot) for source in range(5) for slot in range(3)]
              + ["u_poster", "u_table", "u_sched", "u_fb", "u_rdmux", "u_csr", "u_axil", "u_mbist", "u_clkrst",
                 "top"])


class CheckError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} not found")
    return path


def progress(text):
    print(text, flush=True)


# Liberty

LIBERTY_ITEM = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;)'
    r'|(?P<complex>(?P<ckey>\w+)\s*\((?P<args>(?:"[^"]*"|[^;{}"])*)\)\s*;)', re.S)


def parse_liberty(path):
    """Return {cell: {pins, sequential, function, energy, area}} from one Liberty file."""
    text = open(need_file(path, "Liberty")).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    for match in LIBERTY_ITEM.finditer(text):
        if match.group("open"):
            group = match.group("group")
            name = match.group("name").strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = {"pins": {}, "clock_pins": set(), "sequential": False, "functions": {}, "energies": [],
                        "capacitance": {}}
                cells[name] = cell
            elif cell is not None and group in ("ff", "latch", "statetable"):
                cell["sequential"] = True
            continue
        if match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
            continue
        if cell is None:
            continue
        pin_group = next((entry for entry in reversed(stack) if entry[0] in ("pin", "bus")), None)
        if match.group("simple") and pin_group:
            key = match.group("key")
            value = match.group("value").strip().strip('"')
            pin_name = re.sub(r"\[.*", "", pin_group[1])
            if key == "direction" and stack[-1][0] in ("pin", "bus"):
                cell["pins"].setdefault(pin_name, value)
            elif key == "clock" and value == "true":
                cell["clock_pins"].add(pin_name)
            elif key == "function" and stack[-1][0] == "pin":
                cell["functions"][pin_name] = value
            elif key == "capacitance" and stack[-1][0] == "pin":
                cell["capacitance"][pin_name] = float(value)
        elif match.group("complex") and match.group("ckey") == "values":
            if any(group in ("rise_power", "fall_power") for group, _ in stack):
                numbers = [float(item) for item in re.findall(r"[-0-9.eE]+", match.group("args"))]
                if numbers:
                    cell["energies"].append(statistics.fmean(numbers))
    if stack:
        raise CheckError(f"{path}: unbalanced braces at the end")
    if not cells:
        raise CheckError(f"{path}: no cell")
    return cells


def read_liberties(paths):
    cells = {}
    for path in paths:
        progress(f"Reading {path}")
        cells.update(parse_liberty(path))
    return cells


def is_buffer(info):
    """A single-input buffer or inverter, which carries a clock on."""
    inputs = [pin for pin, direction in info["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or info["sequential"]:
        return False
    pin = inputs[0]
    return info["functions"].get(outputs[0], "").replace(" ", "") in (pin, f"({pin})", f"!{pin}", f"!({pin})")


# Netlist

def read_netlist(path, cells):
    """Return the instances {name: (cell, {pin: [nets]})}, each net's driver and each net's loads."""
    text = open(need_file(path, "netlist")).read()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if body is None:
        raise CheckError(f"{path}: no module")
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    input_ports = set()
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("wire", "input", "output", "inout"):
            if head == "input":
                input_ports.add(statement.split()[-1].lstrip("\\"))
                if "[" in statement.split()[1]:
                    bits = re.match(r"input\s+\[(\d+):(\d+)\]\s+(\S+)", statement)
                    high, low, name = int(bits.group(1)), int(bits.group(2)), bits.group(3)
                    input_ports.update(f"{name}[{index}]" for index in range(low, high + 1))
            continue
        if head == "assign":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if match is None or match.group(1) not in cells:
            raise CheckError(f"{path}: unparsed statement: {statement[:120]}")
        cell = match.group(1)
        name = match.group(2).lstrip("\\")
        info = cells[cell]
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?:,|$)", match.group(3), re.S):
            net_list = [net.strip().lstrip("\\").strip() for net in nets.strip("{}").split(",") if net.strip()]
            connections[pin] = net_list
            direction = info["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{path}: {cell} has no pin {pin} ({name})")
            for net in net_list:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        instances[name] = (cell, connections)
    if not instances:
        raise CheckError(f"{path}: no instance")
    for port in input_ports:
        drivers.setdefault(port, ("", port))
    return instances, drivers, loads


# Activity and power tables

def read_activity(path):
    """Return {pin or port: (density per second, duty)}; every line before the loop that applies them must parse."""
    activity = {}
    with open(need_file(path, "activity file")) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line)
            if match is None:
                raise CheckError(f"{path}:{number}: unparsed line: {line[:120]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    for clock in CLOCKS:
        if clock not in activity:
            raise CheckError(f"{path}: no activity for clock port {clock}")
    return activity


def read_instance_power(path):
    """Return {instance: (cell, internal W, switching W, leakage W)}."""
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    powers = {}
    with open(need_file(path, "instance power table"), newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise CheckError(f"{path}: header {header} is not {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise CheckError(f"{path}:{number}: unparsed line: {row}")
            try:
                powers[row[0]] = (row[1], float(row[2]), float(row[3]), float(row[4]))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {row}")
    if not powers:
        raise CheckError(f"{path}: no instances")
    return powers


def read_report(path):
    report = json.load(open(need_file(path, "sign-off report")))
    power = report.get("checks", {}).get("power")
    if power is None:
        raise CheckError(f"{path}: no power check")
    figures = power.get("figures", {})
    if "power_mw" not in figures:
        raise CheckError(f"{path}: figure power_mw missing")
    window = None
    for note in power.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        raise CheckError(f"{path}: the power check names no activity window")
    return figures["power_mw"]["value"], window


def read_total(path):
    power = json.load(open(need_file(path, "power report")))
    try:
        return power["Total"]["total"] * 1e3
    except (KeyError, TypeError):
        raise CheckError(f"{path}: no Total figure")


def read_spef_caps(path, nets):
    """Return {net: total capacitance pF} of the given nets from a SPEF without pin capacitance."""
    caps = {}
    names = {}
    in_map = False
    with open(need_file(path, "SPEF")) as stream:
        header = stream.read(4096)
        if '"PIN_CAP NONE"' not in header or "*C_UNIT 1 PF" not in header:
            raise CheckError(f"{path}: expected PIN_CAP NONE and C_UNIT 1 PF in the header")
        stream.seek(0)
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].strip().replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                in_map = False
                _, key, cap = line.split()[:3]
                net = names.get(key, key.replace("\\", ""))
                if net in nets:
                    caps[net] = float(cap)
    if not names:
        raise CheckError(f"{path}: no name map")
    missing = [net for net in nets if net not in caps]
    if missing:
        raise CheckError(f"{path}: no parasitics for {len(missing)} clock nets, first {missing[0]}")
    return caps


def read_slack(path):
    """Return {instance: worst setup slack ns}, infinite where no constrained path passes the cell."""
    slack = {}
    with open(need_file(path, "slack table"), newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "setup_slack_ns"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 3:
                raise CheckError(f"{path}:{number}: unparsed line: {row}")
            try:
                slack[row[0]] = math.inf if row[2] == "none" else float(row[2])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {row}")
    if not any(math.isfinite(value) for value in slack.values()):
        raise CheckError(f"{path}: no slack figures")
    return slack


# Clock trees

def trace_clocks(instances, loads, cells):
    """Follow each clock port through buffers and gates to its sinks."""
    tree = {}
    sinks = {}
    gates = {}
    other = defaultdict(list)
    for clock in CLOCKS:
        frontier = [(clock, 0, None, None)]
        while frontier:
            net, level, gate, parent = frontier.pop()
            for instance, pin in loads.get(net, []):
                cell, connections = instances[instance]
                info = cells[cell]
                if cell == GATE_CELL and pin == "CLK":
                    gates[instance] = {"clock": clock, "level": level, "parent": parent, "gate": gate}
                    frontier.append((connections["GCLK"][0], level, instance, instance))
                elif info["sequential"] and pin in info["clock_pins"]:
                    sinks[instance] = {"clock": clock, "gate": gate, "parent": parent, "pin": pin}
                elif pin in info["clock_pins"]:
                    sinks[f"{instance}:{pin}"] = {"clock": clock, "gate": gate, "parent": parent, "pin": pin}
                elif is_buffer(info):
                    if instance in tree:
                        raise CheckError(f"clock buffer {instance} is reached twice")
                    output = [name for name, direction in info["pins"].items() if direction == "output"][0]
                    tree[instance] = {"clock": clock, "level": level + 1, "gate": gate, "parent": parent,
                                      "net": connections[output][0]}
                    frontier.append((connections[output][0], level + 1, gate, instance))
                else:
                    other[clock].append(f"{instance}.{pin}")
    if not tree or not sinks:
        raise CheckError("no clock tree traced from the clock ports")
    return tree, sinks, gates, other


def children_map(tree, sinks, gates):
    children = defaultdict(list)
    for table in (tree, sinks, gates):
        for name, entry in table.items():
            children[entry["parent"]].append(name)
    return children


def below(name, children):
    """Every tree node under one node, the node itself included."""
    found = [name]
    index = 0
    while index < len(found):
        found.extend(children.get(found[index], []))
        index += 1
    return found


def index_pattern(name):
    """The name with its indices starred, so that gates of one RTL instance array share it."""
    name = re.sub(r"^u_slot_\d_\d", "u_slot_*", re.sub(r"^u_ingest\d", "u_ingest*", name))
    return re.sub(r"\[\d+\]", "[*]", name).removesuffix(".u_cell")


# Placement of the clock gates

DEF_PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_lef_sizes(paths):
    """Return {macro: (width um, height um)}."""
    sizes = {}
    for path in paths:
        macro = None
        with open(need_file(path, "LEF")) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise CheckError(f"no macro size in {' '.join(paths)}")
    return sizes


def read_def_centres(path, names, sizes):
    """Return {instance: (x um, y um)}, the centre of each named instance in a placed DEF."""
    wanted = set(names)
    centres = {}
    units = None
    inside = False
    with open(need_file(path, "DEF")) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name not in wanted:
                    continue
                match = DEF_PLACEMENT.search(line)
                if match is None:
                    raise CheckError(f"{path}:{number}: {name} is not placed")
                if units is None:
                    raise CheckError(f"{path}: no UNITS DISTANCE MICRONS before the components")
                if words[2] not in sizes:
                    raise CheckError(f"{path}:{number}: no LEF size for {words[2]}")
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres[name] = (int(match.group(1)) / units + width / 2, int(match.group(2)) / units + height / 2)
    missing = sorted(wanted - set(centres))
    if missing:
        raise CheckError(f"{path}: {len(missing)} instances are not in the layout, first {missing[0]}")
    return centres


def scan_enable_source(gate, instances, drivers, cells):
    """Follow the gate's SCE pin back through buffers and inverters to a port or another cell."""
    net = instances[gate][1].get("SCE", [None])[0]
    inverted = False
    while net is not None:
        driver, pin = drivers.get(net, (None, None))
        if driver is None:
            return f"undriven net {net}"
        if driver == "":
            return f"{pin} inverted" if inverted else pin
        cell, connections = instances[driver]
        info = cells[cell]
        if not is_buffer(info):
            return driver
        inverted ^= "!" in "".join(info["functions"].values())
        net = next(nets[0] for name, nets in connections.items() if info["pins"][name] == "input")
    return "unconnected"


def gate_placement(gate_flops, centres):
    """Return each gate's location, the centroid of its flops, its distance from it and the flops' own spread."""
    rows = []
    for gate, flops in sorted(gate_flops.items()):
        x, y = centres[gate]
        row = {"gate": gate, "x_um": x, "y_um": y, "flops": len(flops), "centroid": None, "distance_um": None,
               "spread_um": None, "ratio": None}
        if flops:
            centre_x = statistics.fmean(centres[flop][0] for flop in flops)
            centre_y = statistics.fmean(centres[flop][1] for flop in flops)
            spread = max(abs(centres[flop][0] - centre_x) + abs(centres[flop][1] - centre_y) for flop in flops)
            distance = abs(x - centre_x) + abs(y - centre_y)
            row.update(centroid=(centre_x, centre_y), distance_um=distance, spread_um=spread,
                       ratio=distance / spread if spread > 0 else None)
        rows.append(row)
    return rows


def placed_gates(instances, drivers, cells, tree, sinks, gates, def_path, lef_paths):
    """Placement rows of every clock gate, with the flops traced through the buffers below it."""
    children = children_map(tree, sinks, gates)
    gate_flops = {gate: [node for node in below(gate, children) if node in sinks and ":" not in node]
                  for gate in gates}
    progress(f"Reading {def_path}")
    names = set(gate_flops) | {flop for flops in gate_flops.values() for flop in flops}
    centres = read_def_centres(def_path, names, read_lef_sizes(lef_paths))
    rows = gate_placement(gate_flops, centres)
    for row in rows:
        row["clock"] = gates[row["gate"]]["clock"]
        row["scan_enable"] = scan_enable_source(row["gate"], instances, drivers, cells)
    return rows


def placement_limit(row, limit_um, spread_ratio):
    """The distance that a gate may lie from its flops' centroid."""
    return max(limit_um, spread_ratio * row["spread_um"])


def write_placement(path, rows):
    with open(path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["gate", "clock", "x_um", "y_um", "flops", "centroid_x_um", "centroid_y_um",
                         "distance_to_centroid_um", "flop_spread_um", "ratio", "scan_enable_from"])
        for row in rows:
            centroid = row["centroid"]
            writer.writerow([row["gate"], row["clock"], f"{row['x_um']:.2f}", f"{row['y_um']:.2f}", row["flops"],
                             f"{centroid[0]:.2f}" if centroid else "", f"{centroid[1]:.2f}" if centroid else "",
                             f"{row['distance_um']:.2f}" if centroid else "",
                             f"{row['spread_um']:.2f}" if centroid else "",
                             f"{row['ratio']:.3f}" if row["ratio"] is not None else "", row["scan_enable"]])


# Units

def unit_of_name(name):
    if "." in name:
        head = name.split(".", 1)[0]
        if head.startswith("u_"):
            return head
    return None


def attribute_units(instances, drivers, loads, cells, tree, sinks, gates):
    """Return {instance: {unit: share}} for every instance."""
    shares = {}
    named = {}
    for name in instances:
        unit = unit_of_name(name)
        if unit:
            named[name] = unit
            shares[name] = {unit: 1.0}

    # Split each clock buffer by the units of the sinks below it
    children = children_map(tree, sinks, gates)
    for buffer in tree:
        counts = defaultdict(int)
        for node in below(buffer, children):
            instance = node.split(":")[0]
            if (node in sinks or node in gates) and instance in named:
                counts[named[instance]] += 1
        total = sum(counts.values())
        shares[buffer] = {unit: count / total for unit, count in counts.items()} if total else {"top": 1.0}

    # Give other cells the unit of the nearest registers they drive, then of those that drive them
    assigned = {name: max(share, key=share.get) for name, share in shares.items()}
    for direction in ("fanout", "fanin"):
        frontier = list(assigned)
        while frontier:
            votes = defaultdict(lambda: defaultdict(int))
            for name in frontier:
                cell, connections = instances[name]
                info = cells[cell]
                for pin, nets in connections.items():
                    if pin in info["clock_pins"]:
                        continue
                    pin_direction = info["pins"][pin]
                    for net in nets:
                        if direction == "fanout" and pin_direction == "input":
                            neighbours = [drivers.get(net, ("", ""))[0]]
                        elif direction == "fanin" and pin_direction == "output":
                            neighbours = [load for load, _ in loads.get(net, [])]
                        else:
                            continue
                        for neighbour in neighbours:
                            if neighbour and neighbour not in assigned:
                                votes[neighbour][assigned[name]] += 1
            for name, counted in votes.items():
                assigned[name] = max(sorted(counted), key=counted.get)
                shares[name] = {assigned[name]: 1.0}
            frontier = list(votes)
    for name in instances:
        shares.setdefault(name, {"top": 1.0})
    return shares


# Analysis of one level

def group_of(name, cell, cells, tree):
    if name in tree:
        return "clock tree buffers"
    if cell == GATE_CELL:
        return "clock gates"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cells[cell]["sequential"]:
        return "registers"
    return "other logic"


def rtl_register(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def summarise(powers, groups, shares):
    """Return by-group and by-unit sums in mW of one instance power table."""
    by_group = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    # Fillers and other cells without power are left out of the netlist
    unknown = [name for name, entry in powers.items() if name not in groups and any(entry[1:])]
    if unknown:
        raise CheckError(f"{len(unknown)} instances of the power table are not in the netlist, first {unknown[0]}")
    for name, (_, internal, switching, leakage) in powers.items():
        if name not in groups:
            continue
        group = groups[name]
        dynamic = (internal + switching) * 1e3
        by_group[group] += dynamic
        by_group["leakage"] += leakage * 1e3
        for unit, share in shares[name].items():
            by_unit[unit][group] += dynamic * share
            by_unit[unit]["leakage"] += leakage * 1e3 * share
    return by_group, by_unit


def percent(part, whole, scale=100.0, digits=2):
    """A share, or a dash where the whole draws no power."""
    return f"{part / whole * scale:.{digits}f}" if whole > 0 else "-"


def instance_power(powers, name):
    entry = powers.get(name)
    return 0.0 if entry is None else sum(entry[1:]) * 1e3


def analyse(arguments):
    cells = read_liberties(arguments.liberty)
    progress(f"Reading {arguments.netlist}")
    instances, drivers, loads = read_netlist(arguments.netlist, cells)
    progress(f"  {len(instances)} instances")
    progress(f"Reading {arguments.activity}")
    activity = read_activity(arguments.activity)
    progress(f"  {len(activity)} pins and ports")
    report_mw, window = read_report(arguments.report)
    progress(f"Reading {arguments.command_power} and {arguments.corrected_power}")
    analyses = {"command": read_instance_power(arguments.command_power),
                "corrected": read_instance_power(arguments.corrected_power)}
    corrected_total = read_total(arguments.corrected_json)
    frequency = {clock: activity[clock][0] / 2 for clock in CLOCKS}

    # Check the tables' totals against the runs' own figures
    totals = {label: sum(sum(entry[1:]) for entry in powers.values()) * 1e3 for label, powers in analyses.items()}
    for label, expected in (("command", report_mw), ("corrected", corrected_total)):
        if abs(totals[label] - expected) > 0.005 * expected:
            raise CheckError(f"{label} instance table sums to {totals[label]:.3f} mW, its report {expected:.3f} mW")
    progress(f"  command {totals['command']:.3f} mW (report {report_mw:.3f}), "
             f"corrected {totals['corrected']:.3f} mW (report {corrected_total:.3f})")

    progress("Tracing the clock trees")
    tree, sinks, gates, other = trace_clocks(instances, loads, cells)
    for clock, pins in other.items():
        progress(f"  {clock} also reaches {len(pins)} pins that are not clock pins, first {pins[0]}")
    progress(f"  {len(tree)} clock buffers, {len(gates)} gates, {len(sinks)} sinks")
    missing_gates = [name for name, (cell, _) in instances.items() if cell == GATE_CELL and name not in gates]
    if missing_gates:
        raise CheckError(f"{len(missing_gates)} clock gates are not on a traced tree, first {missing_gates[0]}")
    registers = [name for name, (cell, _) in instances.items() if cells[cell]["sequential"] and cell != GATE_CELL]
    untraced = [name for name in registers if name not in sinks]
    if untraced:
        raise CheckError(f"{len(untraced)} registers have no traced clock, first {untraced[0]}")

    progress("Attributing cells to units")
    shares = attribute_units(instances, drivers, loads, cells, tree, sinks, gates)
    groups = {name: group_of(name, cell, cells, tree) for name, (cell, _) in instances.items()}
    summaries = {label: summarise(powers, groups, shares) for label, powers in analyses.items()}

    out = arguments.out
    os.makedirs(out, exist_ok=True)
    results = {"level": arguments.level, "window_ns": window, "totals_mw": totals,
               "report_mw": {"command": report_mw, "corrected": corrected_total}}

    # Groups and units
    with open(os.path.join(out, "groups.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["group", "instances", "command_mw", "corrected_mw"])
        for group in GROUPS + ("leakage",):
            count = sum(1 for name in groups if groups[name] == group) if group != "leakage" else ""
            writer.writerow([group, count] + [f"{summaries[label][0][group]:.4f}" for label in analyses])
    results["groups_mw"] = {label: dict(summaries[label][0]) for label in analyses}
    present = {unit for label in analyses for unit, groups_mw in summaries[label][1].items()
               if sum(groups_mw.values()) >= 0.0005}
    units = [unit for unit in UNIT_ORDER if unit in present] + sorted(present - set(UNIT_ORDER))
    flop_counts = defaultdict(int)
    for name in registers:
        flop_counts[unit_of_name(name) or "top"] += 1
    with open(os.path.join(out, "units.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["unit", "flops"] + [f"{label}_{group.replace(' ', '_')}_mw" for label in analyses
                                             for group in GROUPS + ("leakage",)]
                        + ["command_total_mw", "corrected_total_mw"])
        for unit in units:
            row = [unit, flop_counts[unit]]
            for label in analyses:
                row += [f"{summaries[label][1][unit][group]:.4f}" for group in GROUPS + ("leakage",)]
            row += [f"{sum(summaries[label][1][unit].values()):.4f}" for label in analyses]
            writer.writerow(row)
    # Every level's analysis holds the top level's row, so that two analyses always compare
    results["units_mw"] = {label: {unit: sum(summaries[label][1][unit].values())
                                   for unit in units + (["top"] if "top" not in units else [])}
                           for label in analyses}
    progress("Wrote groups.csv and units.csv")

    # Clock energy of a flop per cycle, from ungated flops whose data never changes
    # One energy serves every clock, so that a clock whose flops are all gated or busy still gets a figure.
    command = analyses["command"]
    idle = [command[name][1] / frequency[sinks[name]["clock"]] for name in registers
            if sinks[name]["gate"] is None and name in command
            and activity.get(f"{name}.Q", (0.0, 0.0))[0] == 0 and activity.get(f"{name}.D", (0.0, 0.0))[0] == 0]
    if not idle:
        raise CheckError("no ungated flop holds its data, so the clock energy of a flop is unknown")
    flop_energy_j = statistics.median(idle)
    flop_clock_mw = {clock: flop_energy_j * frequency[clock] * 1e3 for clock in CLOCKS}
    progress(f"  clock energy of a flop {flop_energy_j * 1e15:.2f} fJ per cycle (median of {len(idle)} ungated flops "
             f"that hold their data): " + ", ".join(f"{clock} {flop_clock_mw[clock] * 1e3:.3f} uW" for clock in CLOCKS))
    results["flop_clock_uw"] = {clock: value * 1e3 for clock, value in flop_clock_mw.items()}

    # Leaf buffer power per sink, shared out among the sinks that each buffer drives
    children = children_map(tree, sinks, gates)
    leaf_share_mw = defaultdict(float)
    for buffer in tree:
        direct = [node for node in children.get(buffer, []) if node in sinks or node in gates]
        if direct:
            for node in direct:
                leaf_share_mw[node] += instance_power(command, buffer) / len(direct)

    def flop_toggle(name):
        clock = sinks[name]["clock"]
        density = activity.get(f"{name}.Q", activity.get(f"{name}.D"))
        if density is None:
            raise CheckError(f"no activity for {name}.Q or {name}.D")
        return density[0] / frequency[clock]

    # Clock gates and the registers behind them
    gate_rows = []
    for gate, entry in sorted(gates.items()):
        enable = activity.get(f"{gate}.GATE")
        if enable is None:
            raise CheckError(f"no activity for {gate}.GATE")
        nodes = below(gate, children)
        flops = [node for node in nodes if node in sinks and node in registers]
        buffers = [node for node in nodes if node in tree]
        register_names = sorted({rtl_register(node) for node in flops})
        gate_rows.append({
            "gate": gate, "clock": entry["clock"], "enable_duty": enable[1],
            "enable_toggles_per_cycle": enable[0] / frequency[entry["clock"]],
            "flops": len(flops), "buffers": len(buffers),
            "gate_mw": instance_power(command, gate),
            "buffers_mw": sum(instance_power(command, node) for node in buffers),
            "flops_mw": sum(instance_power(command, node) for node in flops),
            "registers": register_names})
    with open(os.path.join(out, "gates.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["gate", "clock", "enable_duty", "flops", "buffers_below", "gate_mw", "buffers_mw",
                         "flops_mw", "registers"])
        for row in gate_rows:
            writer.writerow([row["gate"], row["clock"], f"{row['enable_duty']:.6f}", row["flops"], row["buffers"],
                             f"{row['gate_mw']:.5f}", f"{row['buffers_mw']:.5f}", f"{row['flops_mw']:.5f}",
                             " ".join(row["registers"])])
    progress(f"Wrote gates.csv, {len(gate_rows)} gates")

    # Clock gates by placement
    placement_rows = placed_gates(instances, drivers, cells, tree, sinks, gates, arguments.def_file, arguments.lef)
    write_placement(os.path.join(out, "gate_placement.csv"), placement_rows)
    unused = [row["gate"] for row in placement_rows if row["flops"] == 0]
    if unused:
        progress(f"  {len(unused)} gates have no flop behind them, first {unused[0]}")
    progress(f"Wrote gate_placement.csv, {len(placement_rows)} gates")

    # Registers that no gate covers, by RTL register
    ungated = defaultdict(list)
    for name in registers:
        if sinks[name]["gate"] is None:
            ungated[rtl_register(name)].append(name)
    register_rows = []
    for register, flops in ungated.items():
        clock = sinks[flops[0]]["clock"]
        toggles = [flop_toggle(name) for name in flops]
        clock_mw = sum(min(command[name][1] * 1e3, flop_clock_mw[clock]) for name in flops if name in command)
        buffer_mw = sum(leaf_share_mw[name] for name in flops)
        low = max(toggles)
        high = min(1.0, sum(toggles))
        register_rows.append({
            "register": register, "unit": unit_of_name(flops[0]) or "top", "clock": clock, "flops": len(flops),
            "command_mw": sum(instance_power(command, name) for name in flops),
            "corrected_mw": sum(instance_power(analyses["corrected"], name) for name in flops),
            "mean_toggle": statistics.fmean(toggles), "change_low": low, "change_high": high,
            "clock_mw": clock_mw, "leaf_buffer_mw": buffer_mw,
            "saving_low_mw": (1 - high) * (clock_mw + buffer_mw),
            "saving_high_mw": (1 - low) * (clock_mw + buffer_mw)})
    register_rows.sort(key=lambda row: -row["command_mw"])
    with open(os.path.join(out, "ungated_registers.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["register", "unit", "clock", "flops", "command_mw", "corrected_mw",
                         "mean_bit_toggle_per_cycle", "data_change_share_low", "data_change_share_high",
                         "flop_clock_mw", "leaf_buffer_mw", "gating_saving_low_mw", "gating_saving_high_mw"])
        for row in register_rows:
            writer.writerow([row["register"], row["unit"], row["clock"], row["flops"], f"{row['command_mw']:.5f}",
                             f"{row['corrected_mw']:.5f}", f"{row['mean_toggle']:.6f}", f"{row['change_low']:.6f}",
                             f"{row['change_high']:.6f}", f"{row['clock_mw']:.5f}", f"{row['leaf_buffer_mw']:.5f}",
                             f"{row['saving_low_mw']:.5f}", f"{row['saving_high_mw']:.5f}"])
    progress(f"Wrote ungated_registers.csv, {len(register_rows)} registers, "
             f"{sum(row['flops'] for row in register_rows)} flops")

    # Ungated registers by unit
    unit_rows = defaultdict(lambda: defaultdict(float))
    for row in register_rows:
        target = unit_rows[row["unit"]]
        for key in ("flops", "command_mw", "corrected_mw", "clock_mw", "leaf_buffer_mw", "saving_low_mw",
                    "saving_high_mw"):
            target[key] += row[key]
        target["registers"] += 1
    gated_flops = defaultdict(int)
    for name in registers:
        if sinks[name]["gate"] is not None:
            gated_flops[unit_of_name(name) or "top"] += 1
    with open(os.path.join(out, "ungated_units.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["unit", "registers", "ungated_flops", "gated_flops", "command_mw", "corrected_mw",
                         "flop_clock_mw", "leaf_buffer_mw", "gating_saving_low_mw", "gating_saving_high_mw"])
        for unit in units:
            if unit in unit_rows or gated_flops[unit]:
                row = unit_rows[unit]
                writer.writerow([unit, int(row["registers"]), int(row["flops"]), gated_flops[unit],
                                 f"{row['command_mw']:.4f}", f"{row['corrected_mw']:.4f}", f"{row['clock_mw']:.4f}",
                                 f"{row['leaf_buffer_mw']:.4f}", f"{row['saving_low_mw']:.4f}",
                                 f"{row['saving_high_mw']:.4f}"])
    results["ungated_units"] = {unit: dict(row) for unit, row in unit_rows.items()}

    # Clock trees by clock, cell and level, with wire capacitance
    if arguments.spef:
        progress(f"Reading {arguments.spef}")
        clock_nets = {entry["net"] for entry in tree.values()} | set(CLOCKS)
        clock_nets |= {instances[gate][1]["GCLK"][0] for gate in gates}
        caps = read_spef_caps(arguments.spef, clock_nets)
        tree_rows = defaultdict(lambda: {"count": 0, "mw": 0.0, "cap_pf": 0.0})
        for buffer, entry in tree.items():
            key = (entry["clock"], instances[buffer][0], entry["level"])
            tree_rows[key]["count"] += 1
            tree_rows[key]["mw"] += instance_power(command, buffer)
            tree_rows[key]["cap_pf"] += caps[entry["net"]]
        with open(os.path.join(out, "clock_tree.csv"), "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["clock", "cell", "level", "buffers", "command_mw", "driven_wire_pf"])
            for (clock, cell, level), row in sorted(tree_rows.items()):
                writer.writerow([clock, cell, level, row["count"], f"{row['mw']:.4f}", f"{row['cap_pf']:.4f}"])
        clock_summary = {}
        for clock in CLOCKS:
            buffers = [name for name, entry in tree.items() if entry["clock"] == clock]
            clock_gates = [name for name, entry in gates.items() if entry["clock"] == clock]
            tree_mw = sum(instance_power(command, name) for name in buffers + clock_gates)
            flops = [name for name in registers if sinks[name]["clock"] == clock]
            clock_summary[clock] = {
                "buffers": len(buffers), "gates": len(clock_gates), "sinks": sum(
                    1 for entry in sinks.values() if entry["clock"] == clock),
                "tree_mw": tree_mw, "flops_mw": sum(instance_power(command, name) for name in flops),
                "wire_pf": caps[clock] + sum(caps[tree[name]["net"]] for name in buffers)
                + sum(caps[instances[name][1]["GCLK"][0]] for name in clock_gates),
                "levels": max((tree[name]["level"] for name in buffers), default=0),
                "internal_mw": sum(command[name][1] * 1e3 for name in buffers + clock_gates if name in command),
                "switching_mw": sum(command[name][2] * 1e3 for name in buffers + clock_gates if name in command),
                "below_gates_mw": sum(row["gate_mw"] + row["buffers_mw"] for row in gate_rows
                                      if row["clock"] == clock)}
        with open(os.path.join(out, "clock_gate_shares.csv"), "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["gate", "clock", "enable_duty", "tree_below_mw", "share_of_clock_tree",
                             "flops_below_mw", "share_of_clock_with_flops"])
            for row in gate_rows:
                summary = clock_summary[row["clock"]]
                below_tree = row["gate_mw"] + row["buffers_mw"]
                writer.writerow([row["gate"], row["clock"], f"{row['enable_duty']:.6f}", f"{below_tree:.5f}",
                                 percent(below_tree, summary["tree_mw"], 1, 5), f"{row['flops_mw']:.5f}",
                                 percent(below_tree + row["flops_mw"], summary["tree_mw"] + summary["flops_mw"], 1, 5)])
        results["clocks"] = clock_summary
        progress("Wrote clock_tree.csv and clock_gate_shares.csv")

    # Cells that repair enlarged or added, with the slack to give back
    if arguments.slack:
        progress(f"Reading {arguments.slack} and {arguments.synthesized}")
        slack = read_slack(arguments.slack)
        synthesized = read_synthesized_cells(arguments.synthesized)
        repair_rows = repaired_cells(instances, cells, command, activity, tree, slack, synthesized)
        with open(os.path.join(out, "repair_cells.csv"), "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["instance", "cell", "kind", "unit", "setup_slack_ns", "command_mw", "smaller_cell",
                             "downsizing_saves_mw", "removal_saves_mw"])
            for row in repair_rows:
                share = shares[row["instance"]]
                writer.writerow([row["instance"], row["cell"], row["kind"], max(share, key=share.get),
                                 f"{row['slack']:.3f}" if math.isfinite(row["slack"]) else "unconstrained",
                                 f"{row['mw']:.6f}", row["smaller"], f"{row['saving_mw']:.6f}",
                                 f"{row['removal_mw']:.6f}"])
        results["repair"] = repair_summary(repair_rows)
        results["repair_rows"] = [row for row in repair_rows if row["slack"] >= SLACK_MARGIN_NS][:10]
        progress(f"Wrote repair_cells.csv, {len(repair_rows)} cells")

    results["causes"] = causes(results, register_rows)
    with open(os.path.join(out, "causes.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["rank", "cause", "power_mw", "recovery_low_mw", "recovery_high_mw", "fix"])
        for rank, cause in enumerate(results["causes"], start=1):
            writer.writerow([rank, cause["cause"], f"{cause['power_mw']:.3f}", f"{cause['low_mw']:.3f}",
                             f"{cause['high_mw']:.3f}", cause["fix"]])
    with open(os.path.join(out, "analysis.json"), "w") as stream:
        saved = {key: value for key, value in results.items() if key != "repair_rows"}
        json.dump(saved, stream, indent=1, sort_keys=True)
    write_tables(results, out, units, summaries, gate_rows, placement_rows, register_rows, flop_counts)
    progress(f"Wrote causes.csv, analysis.json and tables.rst in {out}")


# Repair cells

REPAIR_BUFFERS = (("rebuffer", "setup buffer"), ("hold", "hold buffer"), ("fanout", "electrical buffer"),
                  ("load_slew", "electrical buffer"), ("max_cap", "electrical buffer"))
REPAIR_KINDS = ("resized", "setup buffer", "hold buffer", "electrical buffer")


def read_synthesized_cells(path):
    """Return {instance: cell} of the synthesized netlist."""
    text = open(need_file(path, "synthesized netlist")).read()
    found = {match.group(2).lstrip("\\"): match.group(1)
             for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M)}
    if not found:
        raise CheckError(f"{path}: no cell instance")
    return found


def drive(cell):
    match = re.match(r"(.*)_(\d+)$", cell)
    return (match.group(1), int(match.group(2))) if match else (cell, None)


def input_power_mw(name, large, small, activity):
    """Switching power of the input capacitance that a smaller cell, or none, would take off its drivers."""
    power = 0.0
    for pin, direction in large["pins"].items():
        if direction == "input":
            density = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
            delta_pf = large["capacitance"].get(pin, 0.0) - (small["capacitance"].get(pin, 0.0) if small else 0.0)
            power += 0.5 * density * delta_pf * 1e-12 * SUPPLY_V ** 2 * 1e3
    return power


def repaired_cells(instances, cells, command, activity, tree, slack, synthesized):
    rows = []
    for name, (cell, _) in instances.items():
        if name in tree:
            continue
        family, size = drive(cell)
        kind = next((label for prefix, label in REPAIR_BUFFERS if name.startswith(prefix)), None)
        smaller = None
        if kind is None:
            original = synthesized.get(name)
            if original is None or size is None or drive(original)[0] != family or drive(original)[1] >= size:
                continue
            kind = "resized"
            smaller = original
        elif size and size > 1 and f"{family}_1" in cells:
            smaller = f"{family}_1"
        if name not in slack:
            raise CheckError(f"no setup slack for {name}")
        internal = command[name][1] * 1e3 if name in command else 0.0

        # Scale the internal power by the Liberty's mean internal energy of the two sizes
        downsizing = 0.0
        if smaller:
            large, small = cells[cell], cells[smaller]
            ratio = statistics.fmean(small["energies"]) / statistics.fmean(large["energies"])
            downsizing = internal * max(0.0, 1 - ratio) + input_power_mw(name, large, small, activity)

        # A non-inverting setup buffer on a path with slack can go, and its output net's load moves to its driver
        info = cells[cell]
        follower = is_buffer(info) and "!" not in "".join(info["functions"].values())
        removal = internal + input_power_mw(name, info, None, activity) if kind == "setup buffer" and follower else 0.0
        rows.append({"instance": name, "cell": cell, "kind": kind, "slack": slack[name],
                     "mw": instance_power(command, name), "smaller": smaller or "", "saving_mw": downsizing,
                     "removal_mw": removal})
    rows.sort(key=lambda row: -max(row["saving_mw"], row["removal_mw"]))
    return rows


def repair_summary(rows):
    summary = {}
    for kind in REPAIR_KINDS:
        chosen = [row for row in rows if row["kind"] == kind]
        spare = [row for row in chosen if row["slack"] >= SLACK_MARGIN_NS]
        summary[kind] = {"cells": len(chosen), "mw": sum(row["mw"] for row in chosen),
                         "with_slack": len(spare), "with_slack_mw": sum(row["mw"] for row in spare),
                         "downsizable": sum(1 for row in spare if row["smaller"]),
                         "saving_mw": sum(row["saving_mw"] for row in spare),
                         "removal_mw": sum(row["removal_mw"] for row in spare)}
    return summary


# Causes and their recovery

def causes(results, register_rows):
    found = []
    for unit, row in results["ungated_units"].items():
        if row["flops"] == 0:
            continue
        ranked = sorted((entry for entry in register_rows if entry["unit"] == unit),
                        key=lambda entry: -(entry["saving_low_mw"] + entry["saving_high_mw"]))
        largest = [entry["register"].split(".", 1)[1] for entry in ranked
                   if entry["saving_low_mw"] + entry["saving_high_mw"] > 0.02][:3]
        fix = "gate the unit outside a BIST" if unit == "u_mbist" else (
            f"gate {', '.join(largest) or 'its registers'} behind their load enables")
        found.append({"cause": f"{unit}: {int(row['flops'])} flops clocked every cycle",
                      "unit": unit, "power_mw": row["command_mw"], "registers": largest,
                      "low_mw": row["saving_low_mw"], "high_mw": row["saving_high_mw"], "fix": fix})

    # Fold the ingest units and the slot wrappers into one cause each, since one patch serves all
    for prefix, text in (("u_ingest", "ingest units"), ("u_slot_", "slot wrappers")):
        members = [cause for cause in found if cause["unit"].startswith(prefix)]
        if len(members) < 2:
            continue
        fix = f"gate {', '.join(members[0]['registers'])} in each of the {text}"
        found = [cause for cause in found if not cause["unit"].startswith(prefix)]
        flops = sum(int(results["ungated_units"][cause["unit"]]["flops"]) for cause in members)
        found.append({"cause": f"{prefix}*: {flops} flops in {len(members)} {text} clocked every cycle",
                      "unit": f"{prefix}*", "power_mw": sum(cause["power_mw"] for cause in members),
                      "low_mw": sum(cause["low_mw"] for cause in members),
                      "high_mw": sum(cause["high_mw"] for cause in members), "fix": fix})
    repair = results.get("repair")
    if repair:
        downsizable = sum(entry["downsizable"] for entry in repair.values())
        saving = sum(entry["saving_mw"] for entry in repair.values())
        found.append({"cause": f"{downsizable} cells larger than needed, {SLACK_MARGIN_NS:.1f} ns setup slack or more",
                      "unit": "", "power_mw": sum(entry["with_slack_mw"] for entry in repair.values()),
                      "low_mw": saving, "high_mw": saving, "fix": "downsize them on paths with slack"})
        entry = repair["setup buffer"]
        found.append({"cause": f"{entry['with_slack']} setup buffers with {SLACK_MARGIN_NS:.1f} ns setup slack or more",
                      "unit": "", "power_mw": entry["with_slack_mw"], "low_mw": entry["removal_mw"],
                      "high_mw": entry["removal_mw"], "fix": "remove them where the slack stays"})
    found.sort(key=lambda cause: -cause["high_mw"])
    return found


# Generated tables

def rst_table(header, rows):
    header = [cell[:1].lower() + cell[1:] if cell[1:2].islower() else cell for cell in header]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_tables(results, out, units, summaries, gate_rows, placement_rows, register_rows, flop_counts):
    sections = []
    command, corrected = summaries["command"], summaries["corrected"]
    rows = [[group, f"{command[0][group]:.3f}", f"{corrected[0][group]:.3f}"] for group in GROUPS + ("leakage",)]
    rows.append(["total", f"{results['totals_mw']['command']:.3f}", f"{results['totals_mw']['corrected']:.3f}"])
    sections.append(("groups", rst_table(["group", "command (mW)", "corrected (mW)"], rows)))

    rows = []
    for unit in units:
        rows.append([f"``{unit}``", str(flop_counts[unit]),
                     f"{command[1][unit]['registers']:.3f}",
                     f"{command[1][unit]['clock tree buffers'] + command[1][unit]['clock gates']:.3f}",
                     f"{command[1][unit]['other logic']:.3f}", f"{command[1][unit]['SRAMs']:.3f}",
                     f"{sum(command[1][unit].values()):.3f}", f"{sum(corrected[1][unit].values()):.3f}"])
    sections.append(("units", rst_table(["Unit", "Flops", "Registers", "Clock tree and gates", "Other logic",
                                         "SRAMs", "Command total", "Corrected total"], rows)))

    # Fold gates that differ only in an index into one row
    folded = defaultdict(list)
    for row in gate_rows:
        folded[index_pattern(row["gate"])].append(row)
    rows = []
    for name, entries in folded.items():
        duties = [entry["enable_duty"] for entry in entries]
        registers = sorted({index_pattern(register) for entry in entries for register in entry["registers"]})
        rows.append([f"``{name}``", str(len(entries)), f"``{entries[0]['clock']}``",
                     f"{min(duties):.4f}" if max(duties) - min(duties) < 5e-5
                     else f"{min(duties):.4f} to {max(duties):.4f}",
                     str(entries[0]["flops"]) if len({entry["flops"] for entry in entries}) == 1 else
                     f"{min(entry['flops'] for entry in entries)} to {max(entry['flops'] for entry in entries)}",
                     ", ".join(register.split(".")[-1] for register in registers)])
    sections.append(("gates", rst_table(["Gate", "Gates", "Clock", "Enable duty", "Flops behind each",
                                         "Registers behind"], rows)))

    by_unit = defaultdict(list)
    for row in gate_rows:
        by_unit[unit_of_name(row["gate"]) or "top"].append(row)
    rows = []
    for unit, entries in sorted(by_unit.items()):
        duties = [entry["enable_duty"] for entry in entries]
        rows.append([f"``{unit}``", str(len(entries)), f"{min(duties):.4f} to {max(duties):.4f}",
                     str(sum(entry["flops"] for entry in entries)),
                     f"{sum(entry['flops_mw'] + entry['buffers_mw'] + entry['gate_mw'] for entry in entries):.3f}"])
    sections.append(("gates by unit", rst_table(["Unit", "Gates", "Enable duty", "Flops behind",
                                                 "Gates, buffers and flops (mW)"], rows)))

    # Worst placed gate of each folded group, farthest first
    placed = defaultdict(list)
    for row in placement_rows:
        placed[index_pattern(row["gate"])].append(row)
    worst_rows = []
    for name, entries in placed.items():
        worst = max(entries, key=lambda entry: -1.0 if entry["distance_um"] is None else entry["distance_um"])
        indices = ", ".join(group for found in re.findall(r"^u_ingest(\d)|^u_slot_(\d)_(\d)|\[(\d+)\]", worst["gate"])
                            for group in found if group)
        sources = sorted({entry["scan_enable"] for entry in entries})
        worst_rows.append((-1.0 if worst["distance_um"] is None else worst["distance_um"], [
            f"``{name}``", str(len(entries)), f"``{worst['clock']}``", indices or "-",
            f"{worst['x_um']:.1f}, {worst['y_um']:.1f}", str(worst["flops"]),
            "-" if worst["distance_um"] is None else f"{worst['distance_um']:.1f}",
            "-" if worst["spread_um"] is None else f"{worst['spread_um']:.1f}",
            "-" if worst["ratio"] is None else f"{worst['ratio']:.2f}",
            ", ".join(f"``{source}``" for source in sources)]))
    rows = [row for _, row in sorted(worst_rows, key=lambda entry: -entry[0])]
    sections.append(("gate placement", rst_table(["Gates", "Count", "Clock", "Worst index", "Location (um)", "Flops",
                                                  "To centroid (um)", "Flop spread (um)", "Ratio", "Scan enable"],
                                                 rows)))

    rows = []
    for unit in units:
        entry = results["ungated_units"].get(unit)
        if entry and entry["flops"]:
            rows.append([f"``{unit}``", str(int(entry["flops"])), str(int(entry["registers"])),
                         f"{entry['command_mw']:.3f}", f"{entry['clock_mw'] + entry['leaf_buffer_mw']:.3f}",
                         f"{entry['saving_low_mw']:.3f} to {entry['saving_high_mw']:.3f}"])
    sections.append(("ungated by unit", rst_table(["Unit", "Ungated flops", "RTL registers", "Flop power (mW)",
                                                   "Clock power (mW)", "Gating recovers (mW)"], rows)))

    rows = [[f"``{row['register']}``", str(row["flops"]), f"{row['command_mw']:.3f}", f"{row['mean_toggle']:.4f}",
             f"{row['change_low']:.4f} to {row['change_high']:.4f}"] for row in register_rows[:25]]
    sections.append(("ungated registers", rst_table(["RTL register", "Flops", "Power (mW)", "Bit toggles per cycle",
                                                     "Cycles with a change"], rows)))

    if "clocks" in results:
        rows = [[f"``{clock}``", str(entry["buffers"]), str(entry["levels"]), str(entry["gates"]), str(entry["sinks"]),
                 f"{entry['wire_pf']:.2f}", f"{entry['internal_mw']:.3f}", f"{entry['switching_mw']:.3f}",
                 percent(entry["below_gates_mw"], entry["tree_mw"], digits=1), f"{entry['flops_mw']:.3f}"]
                for clock, entry in results["clocks"].items()]
        sections.append(("clocks", rst_table(["Clock", "Buffers", "Levels", "Gates", "Sinks", "Wire (pF)",
                                              "Internal (mW)", "Switching (mW)", "Below gates (%)",
                                              "Flop power (mW)"], rows)))

        # Buffers of each level by size
        sizes = ("buf_1", "buf_2", "buf_4", "buf_8", "buf_16")
        levels = defaultdict(lambda: {"counts": defaultdict(int), "mw": 0.0, "pf": 0.0})
        with open(os.path.join(out, "clock_tree.csv")) as table:
            for row in csv.DictReader(table):
                entry = levels[(row["clock"], int(row["level"]))]
                entry["counts"][row["cell"].replace("sg13g2_", "")] += int(row["buffers"])
                entry["mw"] += float(row["command_mw"])
                entry["pf"] += float(row["driven_wire_pf"])
        other = sorted({cell for entry in levels.values() for cell in entry["counts"]} - set(sizes))
        rows = [[f"``{clock}``", str(level)] + [str(entry["counts"].get(size, "")) for size in sizes + tuple(other)]
                + [f"{entry['pf']:.2f}", f"{entry['mw']:.3f}"] for (clock, level), entry in sorted(levels.items())]
        sections.append(("clock levels", rst_table(["Clock", "Level"] + list(sizes + tuple(other))
                                                   + ["Wire driven (pF)", "Power (mW)"], rows)))

        # Share of each clock's tree power below its gates, gates that differ in an index together
        shares = defaultdict(list)
        for row in gate_rows:
            shares[index_pattern(row["gate"])].append(row)
        rows = []
        for name, entries in shares.items():
            clock = results["clocks"][entries[0]["clock"]]
            below_mw = sum(entry["gate_mw"] + entry["buffers_mw"] for entry in entries)
            flops_mw = sum(entry["flops_mw"] for entry in entries)
            rows.append([f"``{name}``", str(len(entries)), f"``{entries[0]['clock']}``",
                         f"{sum(entry['buffers'] for entry in entries)}", f"{below_mw * 1e3:.1f}",
                         percent(below_mw, clock["tree_mw"]),
                         percent(below_mw + flops_mw, clock["tree_mw"] + clock["flops_mw"])])
        sections.append(("gate shares", rst_table(["Gates", "Count", "Clock", "Buffers below", "Tree below (uW)",
                                                   "Share of the tree (%)", "With flops (%)"], rows)))

    if "repair" in results:
        rows = [[kind, str(entry["cells"]), f"{entry['mw']:.3f}", str(entry["with_slack"]),
                 f"{entry['with_slack_mw']:.3f}", str(entry["downsizable"]), f"{entry['saving_mw']:.3f}",
                 f"{entry['removal_mw']:.3f}" if kind == "setup buffer" else "-"]
                for kind, entry in results["repair"].items()]
        sections.append(("repair", rst_table(["Kind", "Cells", "Power (mW)", f"Slack >= {SLACK_MARGIN_NS:.1f} ns",
                                              "Their power (mW)", "Downsizable", "Downsizing saves (mW)",
                                              "Removal saves (mW)"], rows)))

    if "repair_rows" in results:
        rows = [[f"``{row['instance']}``", row["cell"].replace("sg13g2_", ""), row["kind"],
                 f"{row['slack']:.3f}" if math.isfinite(row["slack"]) else "-", f"{row['mw'] * 1e3:.2f}",
                 row["smaller"].replace("sg13g2_", "") or "-", f"{row['saving_mw'] * 1e3:.2f}",
                 f"{row['removal_mw'] * 1e3:.2f}"] for row in results["repair_rows"]]
        sections.append(("repair cells", rst_table(["Instance", "Cell", "Kind", "Setup slack (ns)", "Power (uW)",
                                                    "Smaller cell", "Downsizing saves (uW)", "Removal saves (uW)"],
                                                   rows)))

    rows = [[str(rank), cause["cause"], f"{cause['power_mw']:.3f}", f"{cause['low_mw']:.3f} to {cause['high_mw']:.3f}",
             cause["fix"]] for rank, cause in enumerate(results["causes"][:5], start=1)]
    sections.append(("causes", rst_table(["Rank", "Cause", "Flop power (mW)", "Recovers (mW)", "Fix"], rows)))

    with open(os.path.join(out, "tables.rst"), "w") as stream:
        stream.write(f".. Generated by make power-analysis from level {results['level']}\n\n")
        for name, text in sections:
            stream.write(f".. table: {name}\n\n{text}\n")


# Check of the gates' placement

def gate_patterns(patterns):
    """Glob patterns on gate names, in which brackets stand for themselves (u_csr.g_source[*].u_gate_cfg)."""
    return [re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
            for pattern in patterns]


def check_placement(arguments):
    cells = read_liberties(arguments.liberty)
    progress(f"Reading {arguments.netlist}")
    instances, drivers, loads = read_netlist(arguments.netlist, cells)
    progress("Tracing the clock trees")
    tree, sinks, gates, _ = trace_clocks(instances, loads, cells)
    missing = [name for name, (cell, _) in instances.items() if cell == GATE_CELL and name not in gates]
    if missing:
        raise CheckError(f"{len(missing)} clock gates are not on a traced tree, first {missing[0]}")
    rows = placed_gates(instances, drivers, cells, tree, sinks, gates, arguments.def_file, arguments.lef)
    write_placement(arguments.out, rows)
    progress(f"Wrote {arguments.out}, {len(rows)} gates")

    # Pick the gates named by the patterns
    patterns = gate_patterns(arguments.gates)
    chosen = []
    for pattern, text in zip(patterns, arguments.gates):
        matched = [row for row in rows
                   if pattern.fullmatch(row["gate"]) or pattern.fullmatch(row["gate"].removesuffix(".u_cell"))]
        if not matched:
            raise CheckError(f"pattern {text} names no clock gate")
        chosen += [row for row in matched if row not in chosen]

    # Judge each gate against its bound
    failures = 0
    for row in sorted(chosen, key=lambda row: -(row["distance_um"] or 0)):
        if row["flops"] == 0:
            progress(f"  {row['gate']}: no flop behind the gate, FAIL")
            failures += 1
            continue
        limit = placement_limit(row, arguments.limit_um, arguments.spread_ratio)
        if row["distance_um"] > limit:
            progress(f"  {row['gate']} at ({row['x_um']:.1f}, {row['y_um']:.1f}) um: {row['distance_um']:.1f} um from "
                     f"the centroid of its {row['flops']} flops, spread {row['spread_um']:.1f} um, bound "
                     f"{limit:.1f} um, FAIL")
            failures += 1
    worst = max((row for row in chosen if row["flops"]), default=None,
                key=lambda row: row["distance_um"] / placement_limit(row, arguments.limit_um, arguments.spread_ratio))
    if worst:
        progress(f"Worst gate against its bound: {worst['gate']}, {worst['distance_um']:.1f} um from its flops' "
                 f"centroid, bound {placement_limit(worst, arguments.limit_um, arguments.spread_ratio):.1f} um")
    progress(f"Checked {len(chosen)} gates against the larger of {arguments.limit_um:g} um and "
             f"{arguments.spread_ratio:g} times their flops' spread: {failures} over")
    if failures:
        raise CheckError(f"{failures} of {len(chosen)} gates lie over their bound or gate no flop")


# Before and after

def compare(arguments):
    analyses = []
    for path in (arguments.before, arguments.after):
        analyses.append(json.load(open(need_file(os.path.join(path, "analysis.json"), "analysis"))))
    rows = []
    for label in ("command", "corrected"):
        for key, section in (("groups_mw", "group"), ("units_mw", "unit")):
            names = list(dict.fromkeys(list(analyses[0][key][label]) + list(analyses[1][key][label])))
            for name in names:
                before = analyses[0][key][label].get(name)
                after = analyses[1][key][label].get(name)
                if before is None or after is None:
                    raise CheckError(f"{label} {section} {name} is missing from one analysis")
                rows.append([label, section, name, f"{before:.4f}", f"{after:.4f}", f"{after - before:+.4f}"])
        before, after = analyses[0]["totals_mw"][label], analyses[1]["totals_mw"][label]
        rows.append([label, "total", "total", f"{before:.4f}", f"{after:.4f}", f"{after - before:+.4f}"])
    with open(arguments.out, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["analysis", "by", "name", f"{analyses[0]['level']}_mw", f"{analyses[1]['level']}_mw",
                         "change_mw"])
        writer.writerows(rows)
    for row in rows:
        if row[1] in ("group", "total"):
            progress(f"  {row[0]:<9} {row[2]:<20} {row[3]:>9} {row[4]:>9} {row[5]:>9}")
    progress(f"Wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Peak power by group, unit, clock gate and register")
    commands = parser.add_subparsers(dest="command", required=True)
    placement = commands.add_parser("gate-placement", help="check each clock gate's distance from its flops")
    placement.add_argument("--netlist", required=True, help="final netlist")
    placement.add_argument("--liberty", required=True, nargs="+", help="Liberty of the cells and the SRAM")
    placement.add_argument("--def", required=True, dest="def_file", help="the layout that placed the netlist")
    placement.add_argument("--lef", required=True, nargs="+", help="cell LEF, for the cells' sizes")
    placement.add_argument("--gates", nargs="+", default=["*"], help="patterns of the gates to check")
    placement.add_argument("--limit-um", required=True, type=float, help="distance allowed to any gate")
    placement.add_argument("--spread-ratio", required=True, type=float,
                           help="distance allowed as a multiple of the flops' spread, where that is larger")
    placement.add_argument("--out", required=True, help="CSV of every gate's placement")
    run = commands.add_parser("analyse", help="analyse one level's sign-off run")
    run.add_argument("--level", required=True)
    run.add_argument("--report", required=True, help="the sign-off run's report.json")
    run.add_argument("--activity", required=True, help="the run's activity file")
    run.add_argument("--command-power", required=True, help="the run's instance power table")
    run.add_argument("--corrected-power", required=True, help="instance power table of the corrected analysis")
    run.add_argument("--corrected-json", required=True, help="report_power JSON of the corrected analysis")
    run.add_argument("--netlist", required=True, help="final netlist")
    run.add_argument("--def", required=True, dest="def_file", help="the run's final layout, for the gates' placement")
    run.add_argument("--lef", required=True, nargs="+", help="cell LEF, for the cells' sizes")
    run.add_argument("--liberty", required=True, nargs="+", help="typical Liberty of the cells and the SRAM")
    run.add_argument("--spef", help="typical parasitics, for the clock trees' wire capacitance")
    run.add_argument("--slack", help="setup slack per instance at the slow corner")
    run.add_argument("--synthesized", help="synthesized netlist, to find the cells that repair enlarged")
    run.add_argument("--out", required=True)
    versus = commands.add_parser("compare", help="compare two analyses by group and unit")
    versus.add_argument("--before", required=True)
    versus.add_argument("--after", required=True)
    versus.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "analyse" and bool(arguments.slack) != bool(arguments.synthesized):
        parser.error("--slack and --synthesized go together")
    label = "gate placement" if arguments.command == "gate-placement" else "power analysis"
    try:
        if arguments.command == "analyse":
            analyse(arguments)
        elif arguments.command == "gate-placement":
            check_placement(arguments)
        else:
            compare(arguments)
    except CheckError as error:
        print(f"{label}: {error}")
        print(f"{label}: FAIL")
        return 1
    print("gate placement: PASS" if arguments.command == "gate-placement" else "power analysis: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
