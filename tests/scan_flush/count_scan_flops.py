#!/usr/bin/env python3
"""Scan flop count of a netlist"""

import re
import sys

# A spare flop is left out only when its clock, scan enable and scan data pins are driven by tie cells.
TIED_PINS = ("CLK", "SCE", "SCD")
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def instances(text):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)))
        yield match.group(1), match.group(2).strip(), {pin: net.strip() for pin, net in pins.items()}


def main():
    if len(sys.argv) != 3:
        print("usage: count_scan_flops.py SCAN_CELL NETLIST")
        sys.exit(2)
    scan_cell, path = sys.argv[1:]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"scan flop count: cannot read {path}: {error}")
        sys.exit(2)
    cells = list(instances(text))
    tie_nets = {pins.get(TIE_OUTPUTS[master]) for master, _, pins in cells if master in TIE_OUTPUTS}
    flops = [(name, pins) for master, name, pins in cells if master == scan_cell]
    spares = [name for name, pins in flops
              if name.startswith("spare_") and all(pins.get(pin) in tie_nets for pin in TIED_PINS)]
    if not flops:
        print(f"scan flop count: no {scan_cell} in {path}")
        sys.exit(2)
    print(f"{len(flops) - len(spares)} {len(spares)}")


if __name__ == "__main__":
    main()
