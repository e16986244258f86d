#!/usr/bin/env python3
"""Routed wires that cross a cut line through a channel of a routed DEF"""

import argparse
import collections
import re
import sys

SEGMENT = re.compile(r'(Metal\d|TopMetal\d) (?:\S+ )?\( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)')


def parse_cut(text):
    fields = text.split(':')
    if len(fields) != 5 or fields[1] not in ('h', 'v'):
        raise argparse.ArgumentTypeError(f'cut {text!r} is not NAME:h|v:POSITION:LOW:HIGH')
    name, orientation, position, low, high = fields
    return name, orientation, float(position), float(low), float(high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('cuts', nargs='+', type=parse_cut,
                        help='NAME:h:Y:X1:X2 counts upright wires across y=Y, NAME:v:X:Y1:Y2 level wires across x=X (um)')
    args = parser.parse_args()

    # Read the units and the routed segments
    units = None
    wires = {cut[0]: collections.Counter() for cut in args.cuts}
    nets = {cut[0]: set() for cut in args.cuts}
    in_nets = False
    net = None
    segments = 0
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('NETS'):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                in_nets = False
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith('- '):
                net = text.split()[1]
            for layer, x1, y1, x2, y2 in SEGMENT.findall(text):
                segments += 1
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == '*' else int(x2)
                y2 = y1 if y2 == '*' else int(y2)
                for name, orientation, position, low, high in args.cuts:
                    at, low, high = position * units, low * units, high * units
                    if orientation == 'h' and x1 == x2 and low <= x1 <= high and min(y1, y2) < at < max(y1, y2):
                        wires[name][layer] += 1
                        nets[name].add(net)
                    elif orientation == 'v' and y1 == y2 and low <= y1 <= high and min(x1, x2) < at < max(x1, x2):
                        wires[name][layer] += 1
                        nets[name].add(net)
    if units is None or segments == 0:
        sys.exit(f'channel crossings: no units or no routed segment in {args.def_file}')

    # Report each cut
    print(f'{"cut":20s} {"line (um)":>24s} {"width":>7s} {"nets":>6s} {"wires":>6s} {"per um":>7s}  by layer')
    for name, orientation, position, low, high in args.cuts:
        axis = 'y' if orientation == 'h' else 'x'
        span = 'x' if orientation == 'h' else 'y'
        total = sum(wires[name].values())
        layers = ' '.join(f'{layer} {count}' for layer, count in sorted(wires[name].items()))
        print(f'{name:20s} {axis}={position:<7.1f} {span} {low:.1f}-{high:.1f} {high - low:7.1f} {len(nets[name]):6d} '
              f'{total:6d} {total / (high - low):7.2f}  {layers}')


if __name__ == '__main__':
    main()
