# Power analysis self-test

import csv
import json
import os
import re
import shutil
import subprocess
import sys

SCRIPT = os.path.join("scripts", "power_analysis.py")

LIBERTY = """library (cells) {
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) { direction : output; function : "A";
      internal_power () { related_pin : "A"; rise_power (scalar) { values ("0.010"); } fall_power (scalar) { values ("0.010"); } }
    }
  }
  cell (sg13g2_buf_2) {
    pin (A) { direction : input; capacitance : 0.003; }
    pin (X) { direction : output; function : "A";
      internal_power () { related_pin : "A"; rise_power (scalar) { values ("0.018"); } fall_power (scalar) { values ("0.018"); } }
    }
  }
  cell (sg13g2_buf_4) {
    pin (A) { direction : input; capacitance : 0.005; }
    pin (X) { direction : output; function : "A";
      internal_power () { related_pin : "A"; rise_power (scalar) { values ("0.030"); } fall_power (scalar) { values ("0.030"); } }
    }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; capacitance : 0.002; }
    pin (B) { direction : input; capacitance : 0.002; }
    pin (Y) { direction : output; function : "!(A&B)";
      internal_power () { related_pin : "A"; rise_power (scalar) { values ("0.008"); } fall_power (scalar) { values ("0.008"); } }
    }
  }
  cell (sg13g2_sdfrbp_1) {
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.002; }
    pin (D) { direction : input; capacitance : 0.002; }
    pin (Q) { direction : output; function : "IQ";
      internal_power () { related_pin : "CLK"; rise_power (scalar) { values ("0.040"); } fall_power (scalar) { values ("0.040"); } }
    }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") { table : "L L L : - : L"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.002; }
    pin (GATE) { direction : input; capacitance : 0.002; }
    pin (SCE) { direction : input; capacitance : 0.002; }
    pin (GCLK) { direction : output; }
  }
}
"""

NETLIST = """module top (clk_link, clk_pix, clk_axi, din, dout);
 input clk_link;
 input clk_pix;
 input clk_axi;
 input din;
 output dout;
 wire clknet_link;
 sg13g2_buf_4 clkbuf_link (.A(clk_link),
    .X(clknet_link));
 sg13g2_buf_1 clkbuf_pix (.A(clk_pix),
    .X(clknet_pix));
 sg13g2_buf_1 clkbuf_axi (.A(clk_axi),
    .X(clknet_axi));
 sg13g2_sdfrbp_1 \\u_a.count_q[0]$_DFF_  (.CLK(clknet_link),
    .D(_01_),
    .Q(\\u_a.count_q[0] ));
 sg13g2_sdfrbp_1 \\u_a.count_q[1]$_DFF_  (.CLK(clknet_link),
    .D(_02_),
    .Q(\\u_a.count_q[1] ));
 sg13g2_sdfrbp_1 \\u_a.hold_q[0]$_DFF_  (.CLK(clknet_link),
    .D(\\u_a.hold_q[0] ),
    .Q(\\u_a.hold_q[0] ));
 sg13g2_slgcp_1 \\u_b.u_gate.u_cell  (.CLK(clknet_link),
    .GATE(din),
    .SCE(din),
    .GCLK(_gclk_));
 sg13g2_sdfrbp_1 \\u_b.data_q[0]$_DFFE_  (.CLK(_gclk_),
    .D(din),
    .Q(\\u_b.data_q[0] ));
 sg13g2_sdfrbp_1 \\u_b.data_q[1]$_DFFE_  (.CLK(_gclk_),
    .D(din),
    .Q(\\u_b.data_q[1] ));
 sg13g2_sdfrbp_1 \\u_p.pix_q[0]$_DFF_  (.CLK(clknet_pix),
    .D(din),
    .Q(\\u_p.pix_q[0] ));
 sg13g2_sdfrbp_1 \\u_x.cfg_q[0]$_DFF_  (.CLK(clknet_axi),
    .D(\\u_x.cfg_q[0] ),
    .Q(\\u_x.cfg_q[0] ));
 sg13g2_nand2_1 _10_ (.A(\\u_a.count_q[0] ),
    .B(\\u_a.count_q[1] ),
    .Y(_01_));
 sg13g2_buf_2 rebuffer5 (.A(\\u_a.count_q[0] ),
    .X(_02_));
 sg13g2_buf_1 _11_ (.A(\\u_p.pix_q[0] ),
    .X(dout));
endmodule
"""

SYNTHESIZED = """module top (clk_link, clk_pix, clk_axi, din, dout);
  sg13g2_nand2_1 _10_ (
  );
  sg13g2_buf_1 _11_ (
  );
endmodule
"""

# Instance, cell, internal, switching and leakage power (W)
POWERS = [
    ("clkbuf_link", "sg13g2_buf_4", 2e-6, 3e-6, 1e-9),
    ("clkbuf_pix", "sg13g2_buf_1", 1e-6, 1e-6, 1e-9),
    ("clkbuf_axi", "sg13g2_buf_1", 0.5e-6, 0.5e-6, 1e-9),
    ("u_a.count_q[0]$_DFF_", "sg13g2_sdfrbp_1", 5e-6, 1e-6, 1e-9),
    ("u_a.count_q[1]$_DFF_", "sg13g2_sdfrbp_1", 5e-6, 0.5e-6, 1e-9),
    ("u_a.hold_q[0]$_DFF_", "sg13g2_sdfrbp_1", 4.5e-6, 0.0, 1e-9),
    ("u_b.u_gate.u_cell", "sg13g2_slgcp_1", 1e-6, 0.2e-6, 1e-9),
    ("u_b.data_q[0]$_DFFE_", "sg13g2_sdfrbp_1", 0.5e-6, 0.1e-6, 1e-9),
    ("u_p.pix_q[0]$_DFF_", "sg13g2_sdfrbp_1", 3e-6, 0.3e-6, 1e-9),
    ("u_x.cfg_q[0]$_DFF_", "sg13g2_sdfrbp_1", 2.2e-6, 0.0, 1e-9),
    ("_10_", "sg13g2_nand2_1", 0.1e-6, 0.2e-6, 1e-9),
    ("rebuffer5", "sg13g2_buf_2", 0.2e-6, 0.3e-6, 1e-9),
    ("_11_", "sg13g2_buf_1", 0.1e-6, 0.4e-6, 1e-9),
    ("u_b.data_q[1]$_DFFE_", "sg13g2_sdfrbp_1", 0.0, 0.0, 0.0),
    ("FILLER_0_0", "sg13g2_fill_8", 0.0, 0.0, 0.0),
]

# Pin or port, density per second, duty
ACTIVITY = [
    ("clk_link", 2.125e8, 0.5), ("clk_pix", 1.485e8, 0.5), ("clk_axi", 1.0625e8, 0.5), ("din", 1e7, 0.3),
    ("u_a.count_q\\[0\\]\\$_DFF_.Q", 5e7, 0.5), ("u_a.count_q\\[0\\]\\$_DFF_.D", 5e7, 0.5),
    ("u_a.count_q\\[1\\]\\$_DFF_.Q", 2.5e7, 0.5), ("u_a.count_q\\[1\\]\\$_DFF_.D", 2.5e7, 0.5),
    ("u_a.hold_q\\[0\\]\\$_DFF_.Q", 0, 0), ("u_a.hold_q\\[0\\]\\$_DFF_.D", 0, 0),
    ("u_b.u_gate.u_cell.GATE", 1e7, 0.3),
    ("u_b.data_q\\[0\\]\\$_DFFE_.Q", 1e6, 0.3), ("u_b.data_q\\[0\\]\\$_DFFE_.D", 1e7, 0.3),
    ("u_p.pix_q\\[0\\]\\$_DFF_.Q", 1e7, 0.3), ("u_p.pix_q\\[0\\]\\$_DFF_.D", 1e7, 0.3),
    ("u_x.cfg_q\\[0\\]\\$_DFF_.Q", 0, 0), ("u_x.cfg_q\\[0\\]\\$_DFF_.D", 0, 0),
    ("rebuffer5.A", 5e7, 0.5), ("_10_.A", 5e7, 0.5), ("_10_.B", 2.5e7, 0.5),
]

# Cell sizes (um) and the centre of each placed cell (um)
LEF = "".join(f"MACRO {cell}\n  CLASS CORE ;\n  SIZE {width} BY 3.78 ;\nEND {cell}\n"
              for cell, width in (("sg13g2_buf_1", 1.92), ("sg13g2_buf_2", 2.4), ("sg13g2_buf_4", 3.84),
                                  ("sg13g2_nand2_1", 1.92), ("sg13g2_sdfrbp_1", 13.44), ("sg13g2_slgcp_1", 7.68),
                                  ("sg13g2_fill_8", 3.84)))
# The gate lies 80 um from the centroid of its two flops, which are spread 200 um about it.
CENTRES = {"u_b.u_gate.u_cell": (1260.0, 520.0), "u_b.data_q[0]$_DFFE_": (1000.0, 500.0),
           "u_b.data_q[1]$_DFFE_": (1400.0, 500.0)}

SPEF_NETS = [("clk_link", 0.010), ("clk_pix", 0.010), ("clk_axi", 0.010), ("clknet_link", 0.020),
             ("clknet_pix", 0.015), ("clknet_axi", 0.012), ("_gclk_", 0.005), ("din", 0.004)]


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def power_table(path, rows):
    with open(path, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
        for name, cell, internal, switching, leakage in rows:
            writer.writerow([name, cell, internal, switching, leakage, internal + switching + leakage])


def layout(centres):
    """A placed DEF of the small run, every cell centred where the table puts it, the rest along one row."""
    sizes = {match[0]: float(match[1]) for match in re.findall(r"MACRO (\S+)\n.*?SIZE (\S+)", LEF, re.S)}
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(POWERS)} ;"]
    for index, (name, cell, *_) in enumerate(POWERS):
        x, y = centres.get(name, (20.0 * index + 10.0, 101.89))
        origin = (round((x - sizes[cell] / 2) * 1000), round((y - 1.89) * 1000))
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} {cell} + PLACED ( {origin[0]} {origin[1]} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def make_run(folder):
    """Write a small passing run: the files that the analysis reads."""
    os.makedirs(folder)
    write(os.path.join(folder, "cells.lef"), LEF)
    write(os.path.join(folder, "final.def"), layout(CENTRES))
    write(os.path.join(folder, "cells.lib"), LIBERTY)
    write(os.path.join(folder, "final.v"), NETLIST)
    write(os.path.join(folder, "synth.v"), SYNTHESIZED)
    lines = [f'set "::so::activity({name})" {{{density:g} {duty:g}}}' for name, density, duty in ACTIVITY]
    lines.append("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {")
    lines.append("}")
    write(os.path.join(folder, "activity.tcl"), "\n".join(lines) + "\n")
    power_table(os.path.join(folder, "command.tsv"), POWERS)
    corrected = [row if row[0] != "u_b.data_q[0]$_DFFE_" else row[:2] + (0.7e-6, 0.1e-6, 1e-9) for row in POWERS]
    power_table(os.path.join(folder, "corrected.tsv"), corrected)
    command_mw = sum(sum(row[2:]) for row in POWERS) * 1e3
    corrected_w = sum(sum(row[2:]) for row in corrected)
    report = {"checks": {"power": {"figures": {"power_mw": {"value": command_mw}},
                                   "notes": ["activity is counted from 1000 to 21000 ns of the run's 30000"]}}}
    write(os.path.join(folder, "report.json"), json.dumps(report))
    write(os.path.join(folder, "corrected.json"), json.dumps({"Total": {"total": corrected_w}}))
    spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "top"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
            "*DIVIDER /", "*C_UNIT 1 PF", "", "*NAME_MAP"]
    spef += [f"*{index} {name}" for index, (name, _) in enumerate(SPEF_NETS, start=1)]
    spef += [""] + [f"*D_NET *{index} {cap}\n*END" for index, (_, cap) in enumerate(SPEF_NETS, start=1)]
    write(os.path.join(folder, "typ.spef"), "\n".join(spef) + "\n")
    slack = ["instance\tcell\tsetup_slack_ns"] + [f"{row[0]}\t{row[1]}\t{2.5 if row[0] != '_11_' else 'none'}"
                                                  for row in POWERS[:-1]]
    write(os.path.join(folder, "slack.tsv"), "\n".join(slack) + "\n")


def analyse(run, out, log_path, **changes):
    files = {"report": "report.json", "activity": "activity.tcl", "command-power": "command.tsv",
             "corrected-power": "corrected.tsv", "corrected-json": "corrected.json", "netlist": "final.v",
             "liberty": "cells.lib", "spef": "typ.spef", "slack": "slack.tsv", "synthesized": "synth.v",
             "def": "final.def", "lef": "cells.lef"}
    files.update(changes)
    command = [sys.executable, SCRIPT, "analyse", "--level", os.path.basename(out), "--out", out]
    for option, name in files.items():
        command += [f"--{option}", os.path.join(run, name)]
    return run_logged(command, log_path)


def run_logged(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


def ended_as_expected(status, log, expected_status, expected_text, label):
    """The exit and the text expected, and on a failing case the script's own FAIL line."""
    good = status == expected_status and re.search(expected_text, log, re.M) is not None
    if good and expected_status != 0:
        good = re.search(rf"^{label}: FAIL", log, re.M) is not None
    return good


def show(status, expected_status, good, log):
    print(f"  exit {status}, expected {expected_status}: {'pass' if good else 'FAIL'}")
    if not good:
        print("  " + "\n  ".join(log.splitlines()[-5:]))


def edited(run, name, folder, label, change):
    """Copy one input of the run with a change, and return its path relative to the run."""
    with open(os.path.join(run, name)) as source:
        text = change(source.read())
    path = os.path.join(folder, f"{label}_{name}")
    write(path, text)
    return os.path.relpath(path, run)


def main():
    folder = sys.argv[1]
    shutil.rmtree(folder, ignore_errors=True)
    run = os.path.join(folder, "run")
    make_run(run)
    print(f"Wrote a small run in {run}")

    # Inputs with one fault each
    unparsed = edited(run, "activity.tcl", folder, "unparsed",
                      lambda text: text.replace('set "::so::activity(din)"', 'set ::so::activity(din) '))
    no_flop = edited(run, "activity.tcl", folder, "no_flop",
                     lambda text: re.sub(r'.*u_a\.count_q\\\[1\\\].*\n', "", text))
    no_power = edited(run, "report.json", folder, "no_power", lambda text: text.replace('"power"', '"timing"'))
    no_map = edited(run, "typ.spef", folder, "no_map", lambda text: text.replace("*NAME_MAP", "*NAME_LIST"))
    short_row = edited(run, "command.tsv", folder, "short_row", lambda text: text.replace("\tsg13g2_nand2_1\t", "\t"))
    larger = edited(run, "command.tsv", folder, "larger", lambda text: text.replace("5e-06\t1e-06", "5e-05\t1e-06"))

    # Case, inputs changed, exit expected, text expected in the log
    cases = [
        ("a small run", {}, 0, r"^power analysis: done"),
        ("the activity file missing", {"activity": "absent.tcl"}, 1, r"activity file .* not found"),
        ("an unparsed activity line", {"activity": unparsed}, 1, r"unparsed_activity\.tcl:4: unparsed line"),
        ("a flop without activity", {"activity": no_flop}, 1, r"no activity for u_a\.count_q\[1\]\$_DFF_\.Q or"),
        ("the report without its power section", {"report": no_power}, 1, r"no power check"),
        ("the SPEF without its name map", {"spef": no_map}, 1, r"no name map"),
        ("an unparsed instance power line", {"command-power": short_row}, 1, r"short_row_command\.tsv:12: unparsed line"),
        ("an instance table that differs from its report", {"command-power": larger}, 1,
         r"command instance table sums to .* its report"),
    ]

    passed = 0
    failed = 0
    for index, (name, changes, expected_status, expected_text) in enumerate(cases, start=1):
        print(f"Case {index}: {name}")
        out = os.path.join(folder, f"case{index}")
        status, log = analyse(run, out, os.path.join(folder, f"case{index}.log"), **changes)
        good = ended_as_expected(status, log, expected_status, expected_text, "power analysis")
        if good and expected_status == 0:
            good = check_figures(out)
        show(status, expected_status, good, log)
        passed += good
        failed += not good

    # Compare the passing analysis with one that lacks a unit
    print(f"Case {len(cases) + 1}: a comparison with a unit missing from one side")
    before = os.path.join(folder, "case1")
    after = os.path.join(folder, "case_after")
    shutil.copytree(before, after)
    with open(os.path.join(after, "analysis.json")) as stream:
        analysis = json.load(stream)
    del analysis["units_mw"]["command"]["u_p"]
    write(os.path.join(after, "analysis.json"), json.dumps(analysis))
    status, log = run_logged([sys.executable, SCRIPT, "compare", "--before", before, "--after", after, "--out",
                              os.path.join(after, "compare.csv")], os.path.join(folder, "compare.log"))
    good = status == 1 and re.search(r"command unit u_p is missing from one analysis", log) is not None
    print(f"  exit {status}, expected 1: {'pass' if good else 'FAIL'}")
    passed += good
    failed += not good

    # Gate placement check, with the bounds of make gate-placement
    far = os.path.join(folder, "far_final.def")
    write(far, layout(dict(CENTRES, **{"u_b.u_gate.u_cell": (1200.0, 650.0)})))
    far = os.path.relpath(far, run)
    ungated = edited(run, "final.v", folder, "ungated", lambda text: text.replace(".CLK(_gclk_)", ".CLK(clknet_link)"))
    placement_cases = [
        ("a gate 80 um from its flops' centroid, within half their spread", {}, ["*"], 0,
         r"^gate placement: PASS"),
        ("the layout missing", {"def": "absent.def"}, ["*"], 1, r"DEF .*absent\.def not found"),
        ("a gate 150 um from its flops' centroid, over half their spread", {"def": far}, ["u_b.*"], 1,
         r"u_b\.u_gate\.u_cell at .*: 150\.0 um from the centroid of its 2 flops, spread 200\.0 um, bound 100\.0 um"),
        ("a gate with no flop behind it", {"netlist": ungated}, ["*"], 1,
         r"u_b\.u_gate\.u_cell: no flop behind the gate"),
        ("a pattern that names no gate", {}, ["u_b.*", "u_c[*].u_gate"], 1,
         r"pattern u_c\[\*\]\.u_gate names no clock gate"),
    ]
    for index, (name, changes, patterns, expected_status, expected_text) in enumerate(placement_cases,
                                                                                     start=len(cases) + 2):
        print(f"Case {index}: {name}")
        files = {"netlist": "final.v", "liberty": "cells.lib", "def": "final.def", "lef": "cells.lef"}
        files.update(changes)
        command = [sys.executable, SCRIPT, "gate-placement", "--limit-um", "50", "--spread-ratio", "0.5",
                   "--out", os.path.join(folder, f"case{index}_placement.csv"), "--gates"] + patterns
        for option, file_name in files.items():
            command += [f"--{option}", os.path.join(run, file_name)]
        status, log = run_logged(command, os.path.join(folder, f"case{index}.log"))
        good = ended_as_expected(status, log, expected_status, expected_text, "gate placement")
        show(status, expected_status, good, log)
        passed += good
        failed += not good

    print(f"power analysis self-test: {passed} passed, {failed} failed")
    print(f"power analysis self-test: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


def check_figures(out):
    """The passing run's figures, worked out by hand from its tables."""
    with open(os.path.join(out, "groups.csv")) as table:
        groups = {row["group"]: row for row in csv.DictReader(table)}
    with open(os.path.join(out, "ungated_registers.csv")) as table:
        registers = {row["register"]: row for row in csv.DictReader(table)}
    with open(os.path.join(out, "gates.csv")) as table:
        gates = list(csv.DictReader(table))
    with open(os.path.join(out, "units.csv")) as table:
        units = {row["unit"]: row for row in csv.DictReader(table)}
    with open(os.path.join(out, "gate_placement.csv")) as table:
        placement = list(csv.DictReader(table))
    with open(os.path.join(out, "tables.rst")) as stream:
        tables = stream.read()
    expected = [
        ("registers, command", groups["registers"]["command_mw"], "0.0221"),
        ("registers, corrected", groups["registers"]["corrected_mw"], "0.0223"),
        ("clock tree buffers", groups["clock tree buffers"]["command_mw"], "0.0080"),
        ("u_a.count_q flops", registers["u_a.count_q"]["flops"], "2"),
        ("u_a.count_q bit toggles", registers["u_a.count_q"]["mean_bit_toggle_per_cycle"], "0.352941"),
        ("gate enable duty", gates[0]["enable_duty"], "0.300000"),
        ("gate registers", gates[0]["registers"], "u_b.data_q"),
        ("u_a total with the nand and buffer", units["u_a"]["command_total_mw"], "0.0193"),
        ("gate location", f"{placement[0]['x_um']}, {placement[0]['y_um']}", "1260.00, 520.00"),
        ("gate distance to its flops' centroid", placement[0]["distance_to_centroid_um"], "80.00"),
        ("flop spread", placement[0]["flop_spread_um"], "200.00"),
        ("distance over spread", placement[0]["ratio"], "0.400"),
        ("scan enable", placement[0]["scan_enable_from"], "din"),
        ("placement table", str(".. table: gate placement" in tables), "True"),
    ]
    good = True
    for name, found, wanted in expected:
        if found != wanted:
            print(f"  {name}: {found}, expected {wanted}")
            good = False
    return good


if __name__ == "__main__":
    sys.exit(main())
