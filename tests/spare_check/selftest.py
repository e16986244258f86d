# Spare check self-test

import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from case_runner import judge_cases

CASES_DIR = os.path.join("tests", "cases", "spare_check")
CHECK = os.path.join("scripts", "check_spares.py")
LIBRARY = os.path.join(CASES_DIR, "cells.lef")


def run_check(layout, plan, mix, used, log_path):
    command = [sys.executable, CHECK, "--def", layout, "--plan", plan, "--mix", mix, "--lef", LIBRARY]
    if used:
        command += ["--used", used]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


# Edit the passing layout

def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"spare-check-selftest: '{old}' is not found exactly once in the passing layout")
    return text.replace(old, new)


def component_line(text, name):
    match = re.search(rf"^    - {re.escape(name)} \w+ \+ .*\n", text, re.M)
    if match is None:
        raise SystemExit(f"spare-check-selftest: no component {name} in the passing layout")
    return match.group(0)


def move_pin(text, instance, pin, net):
    text = replace_once(text, f" ( {instance} {pin} )", "")
    return replace_once(text, f"    - {net} (", f"    - {net} ( {instance} {pin} ) (")


def shift_component(text, name, step_x, step_y=0):
    line = component_line(text, name)
    match = re.search(r"\( (\d+) (\d+) \)", line)
    moved = (line[:match.start()] + f"( {int(match.group(1)) + step_x} {int(match.group(2)) + step_y} )"
             + line[match.end():])
    return replace_once(text, line, moved)


def recount(text):
    """Set the declared counts of components and nets to the statements that follow."""
    for section in ("COMPONENTS", "NETS"):
        header = re.search(rf"^{section} \d+ ;\n", text, re.M)
        end = text.index(f"END {section}\n", header.end())
        count = len(re.findall(r"^    - ", text[header.end():end], re.M))
        text = text[:header.start()] + f"{section} {count} ;\n" + text[header.end():]
    return text


def main():
    folder = sys.argv[1]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    good = os.path.join(CASES_DIR, "good.def")
    plan = os.path.join(CASES_DIR, "plan.csv")
    mix = os.path.join(CASES_DIR, "mix.csv")
    with open(good) as source:
        text = source.read()
    print(f"spare-check-selftest: edited copies of {good}")

    # A spare removed with its pins
    missing = replace_once(text, component_line(text, "spare_c001_xor2_0"), "")
    missing = replace_once(missing, " ( spare_c001_xor2_0 A ) ( spare_c001_xor2_0 B )", "")

    # A buffer of the wrong strength
    wrong_master = replace_once(text, "spare_c000_buf_0 sg13g2_buf_2", "spare_c000_buf_0 sg13g2_buf_1")

    # A spare input on a logic net
    logic_input = move_pin(text, "spare_c000_nand2_0", "A", "_001_")

    # A spare output driving a register of the design
    register = r"u_beta.state_q\[0\]$_DFF_PP0_"
    loaded = replace_once(text, f" ( {register} D )", "")
    loaded = replace_once(loaded, "END NETS\n",
                          f"    - spare_c001_eco ( spare_c001_inv_0 Y ) ( {register} D ) + USE SIGNAL ;\nEND NETS\n")

    # The flop on the clock tree, and on the scan chain
    clocked = move_pin(text, "spare_c001_flop_0", "CLK", "clknet_0_clk")
    chained = move_pin(text, "spare_c000_flop_0", "SCD", r"u_alpha.count\[1\]")
    chained = move_pin(chained, "spare_c000_flop_0", "SCE", "scan_en")

    # A ninth load on a tie net
    nine_loads = move_pin(text, "spare_c000_buf_0", "A", "spare_c000_hi0")

    # Cluster c001 placed 80 um east of its plan point
    moved_cluster = text
    for name in re.findall(r"^    - (spare_c001_\S+) \w+ \+ ", text, re.M):
        moved_cluster = shift_component(moved_cluster, name, 80000)

    # A register of u_beta at the far end of the bottom arm
    far_unit = shift_component(text, r"u_beta.state_q\[1\]$_DFF_PP0_", 820000, -370440)

    # A spare of a cluster that the plan does not hold
    outside = replace_once(text, "END COMPONENTS\n",
                           "    - spare_c002_inv_0 sg13g2_inv_1 + PLACED ( 480000 200340 ) N ;\nEND COMPONENTS\n")

    # A placement that is no number, and a layout cut off in its nets
    garbled = replace_once(text, "PLACED ( 288000 196560 ) FS", "PLACED ( 288000 19656O ) FS")
    cut_short = text[:text.index("    - spare_c000_lo0 ")]

    copies = {
        "missing": missing, "wrong_master": wrong_master, "logic_input": logic_input, "loaded": loaded,
        "clocked": clocked, "chained": chained, "nine_loads": nine_loads, "moved_cluster": moved_cluster,
        "far_unit": far_unit, "outside": outside, "garbled": garbled,
    }
    paths = {}
    for name, edited in copies.items():
        paths[name] = os.path.join(folder, f"{name}.def")
        with open(paths[name], "w") as copy:
            copy.write(recount(edited))
    paths["cut_short"] = os.path.join(folder, "cut_short.def")
    with open(paths["cut_short"], "w") as copy:
        copy.write(cut_short)

    # Plans with an empty cluster and with no cluster, and a list of taken spares
    plan_extra = os.path.join(folder, "plan_extra.csv")
    with open(plan) as source, open(plan_extra, "w") as copy:
        copy.write(source.read() + "c002,900.0,200.0,added\n")
    plan_empty = os.path.join(folder, "plan_empty.csv")
    with open(plan_empty, "w") as copy:
        copy.write("cluster,x_um,y_um,origin\n")
    used = os.path.join(folder, "used.txt")
    with open(used, "w") as copy:
        copy.write("spare_c000_nand2_0\n")

    # Case, layout, plan, taken spares, exit expected, text expected in the log
    absent = os.path.join(folder, "absent.def")
    cases = [
        ("the passing layout", (good, plan, None), 0, r"^spare check: PASS, 7 checks$"),
        ("a spare missing", (paths["missing"], plan, None), 1, r"^  spare_c001_xor2_0: missing$"),
        ("a spare of the wrong master", (paths["wrong_master"], plan, None), 1,
         r"^  spare_c000_buf_0 is a sg13g2_buf_1, the mix says sg13g2_buf_2$"),
        ("a spare input on a logic net", (paths["logic_input"], plan, None), 1,
         r"^  spare_c000_nand2_0 A: on net _001_, driven by _101_ Y, not by a tie of c000$"),
        ("a spare output loaded", (paths["loaded"], plan, None), 1,
         r"^  spare_c001_inv_0 Y: drives net spare_c001_eco with 1 load, first u_beta\.state_q"),
        ("the spare flop's clock on a clock net", (paths["clocked"], plan, None), 1,
         r"^  spare_c001_flop_0 CLK: clock not tied off \(on net clknet_0_clk, driven by clkbuf_0_clk X"),
        ("the spare flop on a scan chain", (paths["chained"], plan, None), 1,
         r"^  spare_c000_flop_0 SCD: scan data not tied off \(on net u_alpha\.count\\\[1\\\], driven by u_alpha"),
        ("a tie net with 9 loads", (paths["nine_loads"], plan, None), 1, r"^  spare_c000_hi0: 9 loads, at most 8$"),
        ("a cluster 80 um from its plan point", (paths["moved_cluster"], plan, None), 1,
         r"^  spare_c001_\w+ lies 8\d\.\d um from the plan point of c001 \(250\.0 600\.0\)"),
        ("a unit with no cluster within 200 um", (paths["far_unit"], plan, None), 1,
         r"^  u_beta: u_beta\.state_q\S+ is 8\d\d\.\d um from the farthest cell of c00\d"),
        ("a spare outside the plan", (paths["outside"], plan, None), 1, r"^  spare_c002_inv_0: no spare of the plan$"),
        ("a placement that is no number", (paths["garbled"], plan, None), 1,
         r"cannot parse the placement of component spare_c000_flop_0"),
        ("a layout cut off in its nets", (paths["cut_short"], plan, None), 1, r"section NETS has no end"),
        ("the layout missing", (absent, plan, None), 1, r"^spare check: DEF .* not found"),
        ("a plan cluster without cells", (good, plan_extra, None), 1, r"cluster c002 of the plan has no cell"),
        ("a plan without clusters", (good, plan_empty, None), 1, r"plan .* holds no cluster"),
        ("a rewired spare listed as taken", (paths["logic_input"], plan, used), 0, r"^spare check: PASS, 7 checks$"),
    ]

    return judge_cases("spare-check-selftest", cases,
                       lambda index, case: run_check(case[0], case[1], mix, case[2],
                                                     os.path.join(folder, f"case{index}.log")))


if __name__ == "__main__":
    sys.exit(main())
