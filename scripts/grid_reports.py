#!/usr/bin/env python3
# Power grid reports for the hand-off

import argparse
import contextlib
import csv
import json
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_current_density as density  # noqa: E402
import sram_accesses as accesses  # noqa: E402

PICTURE_BIN_UM = 10.0
PICTURE_SCALE = 2
WORST_PINS = 10

# Glyphs of the picture's labels, five columns by seven rows
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}


ReportError = density.CheckError


def read_json(path, what):
    return json.loads(accesses.read_text(path, what))


# Name the run

def run_header(arguments, title):
    report = read_json(arguments.report, "report")
    power = read_json(arguments.power, "power report")
    checks = report.get("checks", {})
    total = [item["text"] for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"]
    notes = checks.get("power", {}).get("notes", [])
    window = [note for note in notes if note.startswith("activity is counted")]
    if not total or not window:
        raise ReportError(f"{arguments.report}: the power check's total or window is missing")
    layout_hash = report.get("inputs", {}).get(arguments.layout_key)
    if layout_hash is None:
        raise ReportError(f"{arguments.report}: no input {arguments.layout_key}")
    power_w = power["Total"]["total"]
    lines = [
        title,
        "",
        f"Commit {arguments.commit}, make {arguments.target}",
        f"Sign-off run {report.get('name')} (signoff {report.get('version')}, verdict {report.get('verdict')}): "
        f"{total[0]}; {window[0]}",
        f"Layout {arguments.layout_key} sha256 {layout_hash[:16]}, as that run read it",
        f"Power analysed: {power_w * 1e3:.3f} mW, SRAMs {power['Macro']['total'] * 1e3:.3f} mW "
        f"(sign-off figure {report['figures']['power_mw']:.3f} mW, which takes each SRAM memory enable and its "
        f"read or write enable as independent)",
        f"Corner {arguments.corner}, supply {arguments.supply_v:g} V, 25 C wire resistance, sources at the "
        f"TopMetal2 taps of each rail",
        "",
    ]
    return lines, power_w


# Read the pin voltages

def read_voltages(path):
    if not os.path.isfile(path):
        raise ReportError(f"voltage file {path} not found")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        for line_number, row in enumerate(reader, start=2):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
                names.append(f"{row['Instance']}/{row['Terminal']}")
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{path}:{line_number}: unparsed line")
    if not volts:
        raise ReportError(f"{path}: no pins")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_outline(path):
    """Return the die outline's corners in um from the DEF."""
    dbu = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[:1] == ["DIEAREA"] and dbu:
                numbers = [float(word) / dbu for word in words if word.lstrip("-").isdigit()]
                corners = list(zip(numbers[0::2], numbers[1::2]))
                if len(corners) == 2:
                    (x1, y1), (x2, y2) = corners
                    corners = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                return corners
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ReportError(f"{path}: no DIEAREA")


def inside_outline(corners, x, y):
    inside = numpy.zeros(x.shape, dtype=bool)
    for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]):
        crosses = (y1 > y) != (y2 > y)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            at = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
        inside ^= crosses & (x < at)
    return inside


# Draw a picture of the drop

def colour(values):
    """Map 0..1 to blue, cyan, green, yellow and red."""
    stops = numpy.array([[0, 0, 160], [0, 170, 220], [40, 190, 60], [240, 220, 0], [220, 30, 20]], dtype=float)
    position = numpy.clip(values, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    share = (position - low)[..., None]
    return (stops[low] * (1 - share) + stops[low + 1] * share).astype(numpy.uint8)


def draw_text(image, text, left, top, size):
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (index * 6 + column) * size
                    y = top + row * size
                    image[y:y + size, x:x + size] = 0


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def drop_picture(path, net, corners, taps, xs, ys, drops_mv, worst_mv):
    width_um = max(x for x, _ in corners)
    height_um = max(y for _, y in corners)
    columns = int(numpy.ceil(width_um / PICTURE_BIN_UM))
    rows = int(numpy.ceil(height_um / PICTURE_BIN_UM))

    # Take the worst drop of each bin
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip((xs / PICTURE_BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip((ys / PICTURE_BIN_UM).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drops_mv)

    # Paint the bins: white outside the outline, grey where no pin lies (macros), coloured by drop
    centre_x, centre_y = numpy.meshgrid((numpy.arange(columns) + 0.5) * PICTURE_BIN_UM,
                                        (numpy.arange(rows) + 0.5) * PICTURE_BIN_UM)
    inside = inside_outline(corners, centre_x, centre_y)
    image = colour(grid / worst_mv)
    image[grid < 0] = (190, 190, 190)
    image[~inside] = (255, 255, 255)

    # Outline each tap in black
    for x1, y1, x2, y2 in taps:
        c1, c2 = int(x1 / PICTURE_BIN_UM), int(numpy.ceil(x2 / PICTURE_BIN_UM))
        r1, r2 = int(y1 / PICTURE_BIN_UM), int(numpy.ceil(y2 / PICTURE_BIN_UM))
        image[max(r1 - 1, 0):r2 + 1, max(c1 - 1, 0):c2 + 1] = 0
    image = image[::-1].repeat(PICTURE_SCALE, axis=0).repeat(PICTURE_SCALE, axis=1)

    # Add the scale under the picture: 0 mV to the worst drop
    height, width, _ = image.shape
    legend = numpy.full((60, width, 3), 255, dtype=numpy.uint8)
    bar_left, bar_right = 20, width - 20
    legend[8:24, bar_left:bar_right] = colour(numpy.linspace(0, 1, bar_right - bar_left))[None, :, :]
    draw_text(legend, "0 mV", bar_left, 32, 3)
    label = f"{worst_mv:.2f} mV"
    draw_text(legend, label, bar_right - len(label) * 18, 32, 3)
    draw_text(legend, net, width // 2 - len(net) * 9, 32, 3)
    write_png(path, numpy.concatenate([image, legend]))


# Reports

def ir_report(arguments, header):
    layout = density.read_layout(arguments.def_path, density.read_tech_vias(arguments.tech_lef),
                                 density.read_macros(arguments.cell_lef), arguments.nets)
    corners = read_outline(arguments.def_path)
    lines = list(header)
    lines.append(f"Limit: 2 % per rail at {arguments.scale:g} x peak power, so {2 / arguments.scale:g} % at the "
                 f"analysed power; the project holds {arguments.limit_pct:g} % for the wire resistance at 125 C")
    lines.append("")
    lines.append(f"{'rail':<6} {'worst mV':>9} {'worst %':>8} {f'at {arguments.scale:g} x %':>11} "
                 f"{'mean mV':>8}  place of the worst pin")
    pin_drops = {}
    worst_lines = []
    for net in arguments.nets:
        names, xs, ys, volts = read_voltages(os.path.join(arguments.analysis, f"{net}.voltage.csv"))
        drops = volts if net in arguments.ground_nets else arguments.supply_v - volts
        drops_mv = drops * 1e3
        worst = int(numpy.argmax(drops_mv))
        percent = 100 * drops_mv[worst] / 1e3 / arguments.supply_v
        lines.append(f"{net:<6} {drops_mv[worst]:9.3f} {percent:8.4f} {percent * arguments.scale:11.4f} "
                     f"{drops_mv.mean():8.3f}  {names[worst]} ({xs[worst]:.2f}, {ys[worst]:.2f})")
        pin_drops[net] = {name.rsplit("/", 1)[0]: drop for name, drop in zip(names, drops_mv)}
        worst_lines.append(f"{WORST_PINS} worst pins of {net}")
        for index in numpy.argsort(-drops_mv)[:WORST_PINS]:
            worst_lines.append(f"  {drops_mv[index]:8.3f} mV  {names[index]} ({xs[index]:.2f}, {ys[index]:.2f})")
        taps = [pin[1:] for pin in layout[net]["pins"]]
        picture = os.path.join(arguments.out, f"ir_drop_{net}.png")
        drop_picture(picture, net, corners, taps, xs, ys, drops_mv, drops_mv[worst])
        print(f"Wrote {picture}")

    # Sum both rails at each instance, which is what its cells lose
    if len(arguments.nets) == 2:
        first, second = (pin_drops[net] for net in arguments.nets)
        loss = {name: first[name] + second[name] for name in first.keys() & second.keys()}
        name = max(loss, key=loss.get)
        lines.append(f"Largest supply loss at one instance, {' plus '.join(arguments.nets)}: {loss[name]:.3f} mV "
                     f"at {name} ({100 * loss[name] / 1e3 / arguments.supply_v:.4f} % of the supply)")
    lines.append("")
    lines.extend(worst_lines)
    lines.append("")
    lines.append(f"Pictures: ir_drop_NET.png, the worst pin drop in each {PICTURE_BIN_UM:g} um bin, grey where no "
                 f"cell pin lies (macros), taps outlined in black, north up")
    return lines


def current_reports(arguments, density_header, tap_header, power_w):
    layers = density.read_layers(arguments.tech_lef)
    tech_vias = density.read_tech_vias(arguments.tech_lef)
    macros = density.read_macros(arguments.cell_lef)
    text = []
    with contextlib.redirect_stdout(_Lines(text)):
        entries = density.judge_run(arguments.analysis, arguments.def_path, arguments.nets, layers, tech_vias, macros,
                                    arguments.scale, arguments.share)
        over = density.report(entries, layers, f"Current density at {arguments.scale:g} x the analysed power, "
                              f"against {arguments.share:g} x the LEF's DC limit", WORST_PINS)
    density_lines = list(density_header)
    density_lines.append(f"Limit: 70 % of the LEF's DC limit derated to 50 %, so {arguments.share:g} x the LEF "
                         f"limit, at {arguments.scale:g} x peak power. A via is judged per cut, a tap by its whole "
                         f"current across its narrow side.")
    density_lines.append("")
    density_lines.extend(line for line in text if not line.startswith("Reading"))
    density_lines.append("")
    density_lines.append(f"{len(over)} wires, vias or taps at or over the allowed current")

    tap_lines = list(tap_header)
    tap_lines.append(f"Current that enters each TopMetal2 tap, the sum of the TopVia2 currents under it; allowed is "
                     f"{arguments.share:g} x the LEF limit across the tap's narrow side")
    tap_lines.append("")
    tap_lines.append(f"{'rail':<6} {'centre x um':>12} {'centre y um':>12} {'size um':>12} {'mA':>9} "
                     f"{f'mA at {arguments.scale:g} x':>12} {'allowed mA':>11} {'ratio':>7}")
    for net in arguments.nets:
        taps = [entry for entry in entries if entry["net"] == net and entry["kind"] == "tap"]
        if not taps:
            raise ReportError(f"{net}: no taps found in {arguments.def_path}")
        total = 0.0
        for entry in sorted(taps, key=lambda entry: (-entry["y"], entry["x"])):
            size = f"{entry['size'][0]:.1f} x {entry['size'][1]:.1f}"
            analysed = entry["current_ma"] / arguments.scale
            total += analysed
            tap_lines.append(f"{net:<6} {entry['x']:12.2f} {entry['y']:12.2f} {size:>12} {analysed:9.3f} "
                             f"{entry['current_ma']:12.3f} {entry['allowed_ma']:11.3f} {entry['ratio']:7.3f}")
        tap_lines.append(f"{net:<6} {'sum':>12} {'':>12} {'':>12} {total:9.3f}   "
                         f"(power / supply: {1e3 * power_w / arguments.supply_v:.3f} mA)")
    return density_lines, tap_lines, over


class _Lines:
    def __init__(self, lines):
        self.lines = lines
        self.partial = ""

    def write(self, text):
        self.partial += text
        *complete, self.partial = self.partial.split("\n")
        self.lines.extend(complete)

    def flush(self):
        pass


def write_lines(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"Wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="IR drop, current density and tap reports of a grid analysis")
    parser.add_argument("--analysis", required=True, help="folder of the grid analysis")
    parser.add_argument("--power", required=True, help="its power report (JSON)")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layout-key", required=True, help="the layout's name among the report's inputs")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--target", default="grid-reports")
    parser.add_argument("--case", default="corrected peak power", help="the workload and power, for the titles")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground-nets", nargs="*", default=["VSS"])
    parser.add_argument("--supply-v", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.35)
    parser.add_argument("--limit-pct", type=float, default=1.15)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        print(f"Reading {arguments.analysis}")
        header, power_w = run_header(arguments, f"Static IR drop per rail at the {arguments.case}")
        write_lines(os.path.join(arguments.out, "ir_drop.rpt"), ir_report(arguments, header))
        density_lines, tap_lines, over = current_reports(
            arguments, run_header(arguments, f"Current density of the supply wires and vias, {arguments.case}")[0],
            run_header(arguments, f"Current of each TopMetal2 tap, {arguments.case}")[0], power_w)
        write_lines(os.path.join(arguments.out, "current_density.rpt"), density_lines)
        write_lines(os.path.join(arguments.out, "taps.rpt"), tap_lines)
    except (density.CheckError, accesses.CheckError) as error:
        print(f"grid reports: {error}")
        print("grid reports: FAIL")
        return 1
    print(f"grid reports: written, {len(over)} current-density items at or over the allowed current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
