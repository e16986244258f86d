# Changed masks self-test

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from case_runner import fresh_folder, judge_cases, run_logged

SCRIPT = os.path.join("scripts", "changed_masks.py")

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
TOPMETAL1 = (126, 0)


# Build a small block: an inverter, a via cell and top-level wires, with one change at most

def write_block(path, change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {key: layout.layer(*key) for key in (ACTIV, GATPOLY, METAL1, VIA1, METAL2, TOPMETAL1)}

    inverter = layout.create_cell("inv")
    inverter.shapes(layers[ACTIV]).insert(db.Box(0, 0, 960, 1200))
    gate = db.Box(400, -200, 560, 1400) if change != "gate" else db.Box(400, -200, 600, 1400)
    inverter.shapes(layers[GATPOLY]).insert(gate)
    inverter.shapes(layers[METAL1]).insert(db.Box(100, 100, 300, 1100))

    via = layout.create_cell("via12")
    via.shapes(layers[METAL1]).insert(db.Box(-150, -150, 150, 150))
    via.shapes(layers[VIA1]).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layers[METAL2]).insert(db.Box(-150, -150, 150, 150))

    top = layout.create_cell("block")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, 2000, 3780)))
    via_x = 200 if change != "via" else 680
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(via_x, 600)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(2200, 3000)))
    wire_end = 5000 if change != "metal2" else 5400
    top.shapes(layers[METAL2]).insert(db.Path([db.Point(200, 600), db.Point(200, wire_end)], 200))
    top.shapes(layers[METAL1]).insert(db.Polygon([db.Point(0, 4000), db.Point(3000, 4000), db.Point(3000, 4300),
                                                  db.Point(300, 4300), db.Point(300, 4600), db.Point(0, 4600)]))
    top.shapes(layers[METAL1]).insert(db.Text("clk", db.Trans(150, 4100)))
    if change == "topmetal":
        top.shapes(layers[TOPMETAL1]).insert(db.Box(0, 0, 3000, 2000))
    layout.write(path)


def main():
    folder = fresh_folder(sys.argv[1])
    layer_properties = sys.argv[2]

    # Blocks and broken files
    print(f"changed-masks-selftest: small blocks in {folder}")
    base = os.path.join(folder, "base.gds")
    write_block(base)
    blocks = {change: os.path.join(folder, f"{change}.gds") for change in ("metal2", "via", "gate", "topmetal")}
    for change, path in blocks.items():
        write_block(path, change)
    with open(base, "rb") as whole:
        data = whole.read()
    truncated = os.path.join(folder, "truncated.gds")
    with open(truncated, "wb") as part:
        part.write(data[:len(data) // 2])
    text_file = os.path.join(folder, "text.gds")
    with open(text_file, "w") as text:
        text.write("block\n")
    absent = os.path.join(folder, "absent.gds")

    # Case, base, changed file, layer properties, exit expected, text expected in the log or the report
    cases = [
        ("the block against itself", (base, base, layer_properties), 0,
         r"^Masks that change \(0\): none$(.|\n)*^1/0 +Activ +unchanged"),
        ("one wire longer on Metal2", (base, blocks["metal2"], layer_properties), 0,
         r"^Masks that change \(1\): Metal2 10/0$(.|\n)*^10/0 +Metal2 +changed +2 +0  block$"),
        ("a via cell moved", (base, blocks["via"], layer_properties), 0,
         r"^Masks that change \(3\): Metal1 8/0, Metal2 10/0, Via1 19/0$(.|\n)*"
         r"^10/0 +Metal2 +changed +0 +2  block \(via12\)$"),
        ("a wider gate in the inverter", (base, blocks["gate"], layer_properties), 0,
         r"^Masks that change \(1\): GatPoly 5/0$(.|\n)*^5/0 +GatPoly +changed +2 +0  inv$"),
        ("a layer in the changed file only", (base, blocks["topmetal"], layer_properties), 0,
         r"^Masks that change \(1\): TopMetal1 126/0$(.|\n)*^Masks that do not change \(5\): Activ 1/0, GatPoly 5/0"),
        ("a missing base", (absent, base, layer_properties), 1, r"^changed masks: GDS .*absent.gds not found$"),
        ("a changed file cut in half", (base, truncated, layer_properties), 1,
         r"^changed masks: GDS .*truncated.gds is unreadable"),
        ("a text file", (text_file, base, layer_properties), 1,
         r"^changed masks: GDS .*text.gds does not begin with a GDS header record$"),
        ("missing layer properties", (base, base, absent), 1, r"^changed masks: layer properties .* not found$"),
    ]

    def run_case(index, case_input):
        before, after, names = case_input
        report = os.path.join(folder, f"changed_masks_{index}.txt")
        command = [sys.executable, SCRIPT, "--base", before, "--changed", after, "--layers", names, "--out", report]
        return run_logged(command, os.path.join(folder, f"case_{index}.log"), report)

    return judge_cases("changed-masks-selftest", cases, run_case)


if __name__ == "__main__":
    sys.exit(main())
