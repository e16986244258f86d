# Pin order self-test

import os
import re
import sys

TESTS_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, TESTS_DIR)
sys.path.insert(0, os.path.join(os.path.dirname(TESTS_DIR), "scripts"))
from case_runner import fresh_folder, judge_cases, run_logged  # noqa: E402
import compare_pin_order as pin_order  # noqa: E402

SCRIPT = os.path.join("scripts", "compare_pin_order.py")
HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ")
PLACEMENT = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
# A smaller outline for the copy whose pins keep their order
SCALE = 0.8


# Cut a layout to its header and pins, which is all that the comparison reads
def cut_layout(path):
    header = []
    pins = []
    with open(path) as layout:
        for line in layout:
            if pins:
                pins.append(line)
                if line.startswith("END PINS"):
                    break
            elif line.startswith("PINS "):
                pins.append(line)
            elif HEADER.match(line):
                header.append(line)
    if not pins or not pins[-1].startswith("END PINS"):
        raise SystemExit(f"pin-order-selftest: {path} holds no whole PINS section")
    return "".join(header), pins[0], "".join(pins[1:-1]), pins[-1]


def pin_statements(body):
    return re.findall(r"^ *- .*?;\n", body, re.M | re.S)


def write(folder, name, parts):
    path = os.path.join(folder, name)
    with open(path, "w") as copy:
        copy.write("".join(parts) + "END DESIGN\n")
    return path


def set_placement(statement, x, y):
    edited, count = PLACEMENT.subn(lambda match: f"+ {match.group(1)} ( {x} {y} ) {match.group(4)}", statement, count=1)
    if count != 1:
        raise SystemExit(f"pin-order-selftest: no placement in {statement.split()[1]}")
    return edited


def placement(statement):
    match = PLACEMENT.search(statement)
    return int(match.group(2)), int(match.group(3))


def main():
    folder = fresh_folder(sys.argv[1])
    source = sys.argv[2]
    print(f"pin-order-selftest: copies of the header and pins of {source}")
    header, pins_line, body, end = cut_layout(source)
    statements = pin_statements(body)
    by_name = {statement.split()[1]: index for index, statement in enumerate(statements)}
    reference = write(folder, "reference.def", [header, pins_line, body, end])
    unchanged = write(folder, "unchanged.def", [header, pins_line, body, end])

    # Find the pins of each edge as the check orders them
    ordered, faults, edges, _ = pin_order.pins_by_edge(reference)
    if faults:
        raise SystemExit(f"pin-order-selftest: the reference has pins off its edges: {faults[:3]}")
    crowded = max(ordered, key=lambda side: len(ordered[side]))
    names = ordered[crowded]
    receiving = max((side for side in ordered if side != crowded), key=lambda side: len(ordered[side]))
    if len(names) < 12 or not ordered[receiving]:
        raise SystemExit("pin-order-selftest: the reference has too few pins on its edges")
    _, _, pins = pin_order.read_def(reference)

    # Swap the placements of the 10th and 11th pins of the most crowded edge
    first, second = names[9], names[10]
    swapped = list(statements)
    first_x, first_y = placement(statements[by_name[first]])
    second_x, second_y = placement(statements[by_name[second]])
    swapped[by_name[first]] = set_placement(statements[by_name[first]], second_x, second_y)
    swapped[by_name[second]] = set_placement(statements[by_name[second]], first_x, first_y)
    swapped_path = write(folder, "swapped.def", [header, pins_line, *swapped, end])

    # Move the 5th pin of that edge to the middle of the edge with the next most pins
    moved_name = names[4]
    edge = edges[receiving]
    moved_x, moved_y = placement(statements[by_name[moved_name]])
    box = pins[moved_name][1][0]
    middle = (edge["low"] + edge["high"]) // 2
    if edge["axis"] == "x":
        offset = box[1] - moved_y if edge["facing"] == "south" else box[3] - moved_y
        target = (middle, edge["line"] - offset)
    else:
        offset = box[0] - moved_x if edge["facing"] == "west" else box[2] - moved_x
        target = (edge["line"] - offset, middle)
    moved = list(statements)
    moved[by_name[moved_name]] = set_placement(statements[by_name[moved_name]], *target)
    moved_path = write(folder, "moved.def", [header, pins_line, *moved, end])

    # Leave out the 7th pin of that edge
    missing_name = names[6]
    kept = [statement for statement in statements if statement.split()[1] != missing_name]
    missing_path = write(folder, "missing.def", [header, f"PINS {len(kept)} ;\n", *kept, end])

    # Shrink the outline, keeping each pin on its edge in its order
    def shrink(value):
        return int(round(value * SCALE))
    scaled_header = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda match: f"( {shrink(int(match.group(1)))} {shrink(int(match.group(2)))} )",
                           header)
    side_of = {name: side for side, members in ordered.items() for name in members}
    scaled = []
    for statement in statements:
        name = statement.split()[1]
        x, y = placement(statement)
        if name in side_of:
            line = edges[side_of[name]]["line"]
            if edges[side_of[name]]["axis"] == "x":
                x, y = shrink(x), shrink(line) + (y - line)
            else:
                x, y = shrink(line) + (x - line), shrink(y)
        else:
            x, y = shrink(x), shrink(y)
        scaled.append(set_placement(statement, x, y))
    scaled_path = write(folder, "smaller_outline.def", [scaled_header, pins_line, *scaled, end])

    # Move a pin off every edge, into the core
    inside = list(statements)
    core_x = (edges["west"]["line"] + edges["east"]["line"]) // 4
    core_y = (edges["south"]["line"] + edges["north"]["line"]) // 4
    inside[by_name[names[2]]] = set_placement(statements[by_name[names[2]]], core_x, core_y)
    inside_path = write(folder, "inside.def", [header, pins_line, *inside, end])

    # Unreadable copies
    cut_path = write(folder, "cut_short.def", [header, pins_line, *statements[:len(statements) // 2]])
    count_path = write(folder, "count.def", [header, f"PINS {len(statements) + 1} ;\n", body, end])
    garbled = list(statements)
    garbled[by_name[names[3]]] = re.sub(r"\( (-?\d+) ", r"( \1O ", garbled[by_name[names[3]]], count=1)
    garbled_path = write(folder, "garbled.def", [header, pins_line, *garbled, end])
    absent = os.path.join(folder, "absent.def")

    escape = re.escape
    edge_text = escape(crowded)
    cases = [
        ("the unchanged copy", (reference, unchanged), 0, r"^pin order: PASS, \d+ signal pins on \d+ edges"),
        ("a smaller outline with every pin on its edge in order", (reference, scaled_path), 0,
         rf"^PASS {edge_text}: {len(names)} pins"),
        (f"{first} and {second} swapped", (reference, swapped_path), 1,
         rf"^FAIL {edge_text}: {len(names)} pins, reference {len(names)}; first difference at pin 10 .*: "
         rf"{escape(second)} where the reference has {escape(first)}$"),
        (f"{moved_name} moved to the {receiving} edge", (reference, moved_path), 1,
         rf"^FAIL {edge_text}: {len(names) - 1} pins, reference {len(names)}; first difference at pin 5(.|\n)*"
         rf"^FAIL {escape(receiving)}: {len(ordered[receiving]) + 1} pins, reference {len(ordered[receiving])}"),
        (f"{missing_name} missing", (reference, missing_path), 1,
         rf"^FAIL {edge_text}: {len(names) - 1} pins, reference {len(names)}; first difference at pin 7 .*: "
         rf"{escape(names[7])} where the reference has {escape(missing_name)}$(.|\n)*"
         rf"ports of the reference that the layout's edges lack: {escape(missing_name)}$"),
        (f"{names[2]} inside the core", (reference, inside_path), 1,
         rf"^FAIL layout: 1 pin on no single edge: {escape(names[2])} .* lies on no edge$"),
        ("a layout cut off in its pins", (reference, cut_path), 2, r"ends before END PINS$"),
        ("a pin count that the pins miss", (reference, count_path), 2,
         rf"{len(statements)} pins read, {len(statements) + 1} declared$"),
        ("a placement that is no number", (reference, garbled_path), 2, r"'-?\d+O' is no integer$"),
        ("a missing layout", (reference, absent), 2, r"^pin order: cannot read .*absent\.def"),
        ("a missing reference", (absent, unchanged), 2, r"^pin order: cannot read .*absent\.def"),
    ]

    def run_case(index, case_input):
        reference_path, layout_path = case_input
        command = [sys.executable, SCRIPT, "--reference", reference_path, "--layout", layout_path]
        return run_logged(command, os.path.join(folder, f"case_{index}.log"))

    return judge_cases("pin-order-selftest", cases, run_case)


if __name__ == "__main__":
    sys.exit(main())
