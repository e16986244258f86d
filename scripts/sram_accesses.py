#!/usr/bin/env python3
# SRAM accesses and their power

import argparse
import csv
import json
import os
import re
import sys

PORTS = ("A", "B", "A_BIST", "B_BIST")
WINDOW_NOTE = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
STATE_ENERGY = re.compile(
    r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*'
    r'rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)"?\s*\)\s*;\s*\}\s*'
    r'fall_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)"?\s*\)\s*;\s*\}')


class CheckError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} not found")
    with open(path) as stream:
        return stream.read()


# Read the run's window and activity

def read_window(path):
    """Return the power check's window in ns from a sign-off report."""
    report = json.loads(read_text(path, "report"))
    power = report.get("checks", {}).get("power")
    if power is None:
        raise CheckError(f"{path}: no power check")
    for note in power.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            return float(match.group(1)), float(match.group(2)), report
    raise CheckError(f"{path}: the power check names no activity window")


def read_activity(path):
    """Return {pin: (density per second, duty)} of the SRAM pins."""
    activity = {}
    for line_number, line in enumerate(read_text(path, "activity file").splitlines(), start=1):
        if ".u_sram." not in line:
            continue
        match = ACTIVITY_LINE.match(line)
        if match is None:
            raise CheckError(f"{path}:{line_number}: unparsed line: {line}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise CheckError(f"{path}: no SRAM pins")
    return activity


# Read the clock energies of each port state

def read_state_energies(path):
    """Return the SRAM Liberty's cell and {clock pin: [(literals, pJ per cycle)]}."""
    text = read_text(path, "Liberty")
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cell is None:
        raise CheckError(f"{path}: no cell")
    unit = re.search(r'internal_power\s+unit\s*:\s*"([^"]*)"', text)
    if unit is None or not unit.group(1).startswith("1e-12 * J"):
        raise CheckError(f"{path}: internal power unit is not pJ")
    energies = {}
    for port in PORTS:
        clock = f"{port}_CLK"
        start = re.search(rf"^\s*pin\s*\(\s*{clock}\s*\)", text, re.M)
        if start is None:
            raise CheckError(f"{path}: no pin {clock}")
        end = re.search(r"^\s*(pin|bus)\s*\(", text[start.end():], re.M)
        block = text[start.end():start.end() + end.start()] if end else text[start.end():]
        states = []
        for when, rise, fall in STATE_ENERGY.findall(block):
            literals = {}
            for term in when.split("&"):
                term = term.strip()
                literals[term.lstrip("!")] = not term.startswith("!")
            states.append((literals, float(rise) + float(fall)))
        if not states:
            raise CheckError(f"{path}: pin {clock} has no state energies")
        energies[clock] = states
    return cell.group(1), energies


def read_macro_power(path, cell):
    """Return {instance: internal W} of the SRAMs from an instance power table, each of them a Liberty's cell."""
    powers = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith("RM_IHPSG13"):
                if row["cell"] != cell:
                    raise CheckError(f"{path}: {row['instance']} is a {row['cell']}, the Liberty gives {cell}")
                powers[row["instance"]] = float(row["internal_w"])
    if not powers:
        raise CheckError(f"{path}: no SRAM instances")
    return powers


# Count one port's accesses

def port_accesses(activity, macro, port, energies, window_s):
    def pin(name):
        key = f"{macro}.{port}_{name}"
        if key not in activity:
            raise CheckError(f"no activity for {key}")
        return activity[key]

    clock_density, _ = pin("CLK")
    cycles = clock_density / 2 * window_s
    enable = pin("MEN")[1]
    write = pin("WEN")[1]
    read = pin("REN")[1]

    # The enable that rises with MEN must match its duty, or MEN is no copy of it
    partners = [duty for duty in (write, read) if duty > 0]
    if enable > 0 and (len(partners) != 1 or abs(partners[0] - enable) > 1e-6):
        raise CheckError(f"{macro} port {port}: MEN duty {enable} has no equal partner (WEN {write}, REN {read})")
    state = {f"{port}_MEN": enable > 0, f"{port}_WEN": write > 0, f"{port}_REN": read > 0}
    matches = [energy for literals, energy in energies[f"{port}_CLK"] if literals == state]
    if len(matches) != 1:
        raise CheckError(f"{macro} port {port}: {len(matches)} Liberty states match {state}")
    energy_pj = matches[0]
    accesses = enable * cycles

    # The analysis takes the when state's pins as independent
    independent = enable * (write if state[f"{port}_WEN"] else 1 - write) * (read if state[f"{port}_REN"] else 1 - read)
    return {
        "accesses": accesses,
        "kind": "write" if write > 0 else "read" if read > 0 else "-",
        "energy_pj": energy_pj,
        "true_w": accesses * energy_pj * 1e-12 / window_s,
        "independent_w": independent * cycles * energy_pj * 1e-12 / window_s,
    }


def main():
    parser = argparse.ArgumentParser(description="SRAM accesses of a workload and the power they draw")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--activity", required=True, help="the run's activity file")
    parser.add_argument("--liberty", required=True, help="the SRAM's typical Liberty")
    parser.add_argument("--instances", required=True, help="the run's instance power table")
    parser.add_argument("--corrected", help="instance power table of the corrected analysis")
    parser.add_argument("--corrected-power", help="report_power JSON of the corrected analysis")
    parser.add_argument("--name", default="peak workload")
    arguments = parser.parse_args()

    try:
        print(f"Reading {arguments.report}")
        start_ns, end_ns, report = read_window(arguments.report)
        window_s = (end_ns - start_ns) * 1e-9
        figures = report.get("figures", {})
        for key in ("power_mw", "macro_power_mw"):
            if key not in figures:
                raise CheckError(f"{arguments.report}: figure {key} missing")
        print(f"  window {start_ns:.0f} to {end_ns:.0f} ns ({window_s * 1e6:.3f} us)")
        print(f"Reading {arguments.activity}")
        activity = read_activity(arguments.activity)
        print(f"Reading {arguments.liberty}")
        cell, energies = read_state_energies(arguments.liberty)
        as_read = read_macro_power(arguments.instances, cell)
        corrected = read_macro_power(arguments.corrected, cell) if arguments.corrected else {}

        macros = sorted(as_read)
        print(f"SRAM accesses of the {arguments.name} in the window, {len(macros)} macros")
        print(f"  {'instance':<20} {'writes':>8} {'reads':>8} {'BIST wr':>8} {'BIST rd':>8} "
              f"{'counted mW':>11} {'indep. mW':>10} {'tool mW':>8} {'corr. mW':>9}")
        totals = {"writes": 0.0, "reads": 0.0, "true_w": 0.0, "independent_w": 0.0, "as_read": 0.0, "corrected": 0.0}
        energy_by_kind = {}
        for macro in macros:
            counts = {}
            true_w = independent_w = 0.0
            for port in PORTS:
                result = port_accesses(activity, macro, port, energies, window_s)
                counts[port] = result["accesses"]
                true_w += result["true_w"]
                independent_w += result["independent_w"]
                if result["accesses"] > 0:
                    energy_by_kind[f"{port} {result['kind']}"] = result["energy_pj"]
            writes = counts["A"] + counts["A_BIST"]
            reads = counts["B"] + counts["B_BIST"]
            totals["writes"] += writes
            totals["reads"] += reads
            totals["true_w"] += true_w
            totals["independent_w"] += independent_w
            totals["as_read"] += as_read[macro]
            totals["corrected"] += corrected.get(macro, 0.0)
            corrected_text = f"{corrected[macro] * 1e3:9.4f}" if macro in corrected else f"{'-':>9}"
            print(f"  {macro:<20} {counts['A']:8.0f} {counts['B']:8.0f} {counts['A_BIST']:8.0f} {counts['B_BIST']:8.0f} "
                  f"{true_w * 1e3:11.4f} {independent_w * 1e3:10.4f} {as_read[macro] * 1e3:8.4f} {corrected_text}")

        print("  Energy per access, typical Liberty, from the port's clock state")
        for kind, energy in sorted(energy_by_kind.items()):
            print(f"    {kind:<14} {energy:8.4f} pJ")
        print(f"  Writes {totals['writes']:.0f} ({totals['writes'] / window_s / 1e6:.2f} M/s), "
              f"reads {totals['reads']:.0f} ({totals['reads'] / window_s / 1e6:.2f} M/s)")
        print(f"  Access power counted: {totals['true_w'] * 1e3:.3f} mW; with the enables taken as independent: "
              f"{totals['independent_w'] * 1e3:.3f} mW")
        print(f"  SRAM internal power of the sign-off run: {totals['as_read'] * 1e3:.3f} mW"
              + (f"; of the corrected analysis: {totals['corrected'] * 1e3:.3f} mW" if corrected else ""))

        # Peak power
        counted_mw = figures["power_mw"] + (totals["true_w"] - totals["independent_w"]) * 1e3
        print(f"Power of the {arguments.name}")
        print(f"  sign-off run:                            {figures['power_mw']:8.3f} mW "
              f"(SRAMs {figures['macro_power_mw']:.3f} mW)")
        print(f"  from the access counts:                  {counted_mw:8.3f} mW "
              f"(sign-off total less the independent access power, plus the counted)")
        if arguments.corrected_power:
            power = json.loads(read_text(arguments.corrected_power, "power report"))
            print(f"  corrected analysis (MEN duty 1):         {power['Total']['total'] * 1e3:8.3f} mW "
                  f"(SRAMs {power['Macro']['total'] * 1e3:.3f} mW)")
    except CheckError as error:
        print(f"sram accesses: {error}")
        print("sram accesses: FAIL (could not count)")
        return 1
    print("sram accesses: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
