#!/usr/bin/env python3
# Static IR drop check at 125 C

import argparse
import csv
import json
import os
import re
import sys

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


# Read the sign-off report

def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"report {path} not found")
    with open(path) as report:
        try:
            return json.load(report)
        except json.JSONDecodeError as error:
            raise CheckError(f"report {path} is not JSON: {error}")


def report_figure(report, path):
    """Return the worst drop over all nets that the report gives, in percent of the supply."""
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise CheckError(f"{path}: figure ir_drop_pct missing (the ir check did not run)")
    return float(figure)


def report_net_drop(report, net):
    """Return a net's drop in percent from the ir check's item drop/NET, or None."""
    ir_check = report.get("checks", {}).get("ir", {})
    for item in ir_check.get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
            if match is None:
                raise CheckError(f"item drop/{net} not read: {item.get('text')}")
            place = re.search(r" at (.*)$", item.get("text", ""))
            return float(match.group(1)), place.group(1) if place else ""
    return None


# Read the pin voltages

def voltage_drop(path, net, supply_v, ground):
    """Return the largest drop in percent of the supply over the pins in a voltage file, and its place."""
    if not os.path.isfile(path):
        raise CheckError(f"voltage file {path} not found")
    worst = None
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in VOLTAGE_COLUMNS if name not in header]
        if missing:
            raise CheckError(f"{path}: columns missing: {', '.join(missing)}")
        index = {name: header.index(name) for name in VOLTAGE_COLUMNS}
        for line_number, row in enumerate(reader, start=2):
            try:
                volts = float(row[index["Voltage"]])
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}")
            drop = volts if ground else supply_v - volts
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[index['Instance']]}/{row[index['Terminal']]} "
                               f"({row[index['X location']]}, {row[index['Y location']]})")
    if worst is None:
        raise CheckError(f"{path}: no pins")
    return 100.0 * worst[0] / supply_v, worst[1]


def analysed_power(path):
    """Return the total power in mW of the analysis that wrote the pin voltages."""
    report = read_report(path)
    try:
        return 1e3 * float(report["Total"]["total"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path}: no total power")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop per rail against the limit with room for 125 C")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--ir-dir", help="folder of NET.voltage.csv, the pin voltages of the analysis judged")
    parser.add_argument("--power", help="power report (JSON) of that analysis, for the power it used")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground-nets", nargs="*", default=["VSS"])
    parser.add_argument("--supply-v", type=float, default=1.2, help="supply of the analysed corner")
    parser.add_argument("--limit-pct", type=float, default=1.15)
    arguments = parser.parse_args()

    failures = 0
    pin_drops = []
    try:
        print(f"Reading {arguments.report}")
        report = read_report(arguments.report)
        worst = report_figure(report, arguments.report)
        run_power = report.get("figures", {}).get("power_mw")
        run_text = f" at {run_power:.3f} mW" if run_power is not None else ""
        print(f"  run {report.get('name', '?')}, verdict {report.get('verdict', '?')}: "
              f"figure ir_drop_pct {worst:.4f} % (worst rail){run_text}")
        if arguments.power:
            print(f"Reading {arguments.power}")
            print(f"  pin voltages analysed at {analysed_power(arguments.power):.3f} mW")
        print(f"Static drop per rail at the analysed workload's power, limit {arguments.limit_pct:g} %")
        print(f"  {'net':<6} {'report %':>9} {'pins %':>9}  {'verdict':<7} place")
        for net in arguments.nets:
            from_report = report_net_drop(report, net)
            from_pins = None
            if arguments.ir_dir:
                path = os.path.join(arguments.ir_dir, f"{net}.voltage.csv")
                from_pins = voltage_drop(path, net, arguments.supply_v, net in arguments.ground_nets)
                pin_drops.append(from_pins[0])
            if from_report is None and from_pins is None:
                raise CheckError(f"no drop figure for {net} in the report or the pin voltages")

            # Judge the larger of the two readings
            figures = [figure for figure in (from_report, from_pins) if figure is not None]
            drop, place = max(figures, key=lambda figure: figure[0])
            verdict = "PASS" if drop <= arguments.limit_pct else "FAIL"
            if verdict == "FAIL":
                failures += 1
            report_text = "-" if from_report is None else f"{from_report[0]:.4f}"
            pins_text = "-" if from_pins is None else f"{from_pins[0]:.4f}"
            where = from_pins[1] if from_pins is not None else place
            print(f"  {net:<6} {report_text:>9} {pins_text:>9}  {verdict:<7} {where}")

        # Hold the report's own worst figure too, should it name a rail not listed
        if worst > arguments.limit_pct and failures == 0:
            failures += 1
            print(f"  figure ir_drop_pct {worst:.4f} % is over {arguments.limit_pct:g} %")
        worst = max([worst] + [figure for figure in pin_drops])
    except CheckError as error:
        print(f"ir drop: {error}")
        print("ir drop: FAIL (the check could not run)")
        return 1

    if failures:
        print(f"ir drop: FAIL, {failures} rails over {arguments.limit_pct:g} %")
        return 1
    print(f"ir drop: PASS, worst {worst:.4f} % of {arguments.limit_pct:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
