# Spare map self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from case_runner import fresh_folder, judge_cases, run_logged

CASES_DIR = os.path.join("tests", "cases", "spare_map")
SCRIPT = os.path.join("scripts", "spare_map.py")
MIX = os.path.join(CASES_DIR, "mix.csv")


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"spare-map-selftest: '{old}' is not found exactly once in the passing layout")
    return text.replace(old, new)


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as copy:
        copy.write(text)
    return path


def main():
    folder = fresh_folder(sys.argv[1])
    good = os.path.join(CASES_DIR, "layout.def")
    with open(good) as source:
        text = source.read()
    print(f"spare-map-selftest: edited copies of {good}")

    # Layouts with one fault each
    first_spare = text.index("    - spare_")
    no_spare = text[:first_spare] + text[text.index("    - u_core."):]
    no_spare = replace_once(no_spare, "COMPONENTS 11 ;", "COMPONENTS 3 ;")
    copies = {
        "no_spare": no_spare,
        "wrong_master": replace_once(text, "spare_c001_nand2_0 sg13g2_nand2_1", "spare_c001_nand2_0 sg13g2_nand2_2"),
        "function": replace_once(text, "spare_c000_inv_0 sg13g2_inv_1", "spare_c000_xor2_0 sg13g2_xor2_1"),
        "name": replace_once(text, "spare_c000_inv_0 ", "spare_c000_inv "),
        "unplaced": replace_once(text, "sg13g2_inv_1 + PLACED ( 102720 98280 ) N", "sg13g2_inv_1 + UNPLACED"),
        "garbled": replace_once(text, "( 300480 204120 )", "( 300480 2O4120 )"),
        "stray": replace_once(text, "    - _017_ ", "    _017_ "),
        "count": replace_once(text, "COMPONENTS 11 ;", "COMPONENTS 12 ;"),
        "cut_short": text[:text.index("    - u_core.")],
    }
    paths = {name: write(folder, f"{name}.def", edited) for name, edited in copies.items()}

    # Lists of taken spares
    used = write(folder, "used.txt", "spare_c001_inv_0\n# taken by the ECO\nspare_c000_tielo_1\n")
    stranger = write(folder, "stranger.txt", "spare_c001_inv_0\nspare_c005_inv_0\n")

    # Case, layout, taken spares, exit expected, text expected in the log or the map
    absent = os.path.join(folder, "absent.def")
    cases = [
        ("the passing layout", (good, None), 0,
         r"^spare map: 8 spares in 2 clusters, 0 taken, 8 free(.|\n)*"
         r"^spare_c000_inv_0,c000,inv,sg13g2_inv_1,102.720,98.280,N,free$(.|\n)*"
         r"^spare_c001_tielo_1,c001,tielo,sg13g2_tielo,302.400,204.120,N,free$"),
        ("two spares taken", (good, used), 0,
         r"^spare map: 8 spares in 2 clusters, 2 taken, 6 free(.|\n)*"
         r"^spare_c000_tielo_1,c000,tielo,sg13g2_tielo,102.720,102.060,FS,taken$(.|\n)*"
         r"^spare_c001_inv_0,c001,inv,sg13g2_inv_1,302.400,200.340,FS,taken$"),
        ("no spare", (paths["no_spare"], None), 1, r"^spare map: the layout holds no spare$"),
        ("a spare of the wrong master", (paths["wrong_master"], None), 1,
         r"^spare map: spare spare_c001_nand2_0 is a sg13g2_nand2_2, the mix gives sg13g2_nand2_1 for nand2$"),
        ("a spare of a function out of the mix", (paths["function"], None), 1,
         r"^spare map: spare spare_c000_xor2_0: function xor2 is not in the mix$"),
        ("a spare name without an index", (paths["name"], None), 1,
         r"^spare map: spare spare_c000_inv: the name is not spare_"),
        ("an unplaced spare", (paths["unplaced"], None), 1, r"^spare map: spare spare_c000_inv_0 is not placed$"),
        ("a placement that is no number", (paths["garbled"], None), 1,
         r"^spare map: .*cannot parse the placement of component spare_c001_tielo_0$"),
        ("a statement without its dash", (paths["stray"], None), 1, r"^spare map: .*cannot parse '_017_ "),
        ("a count that the components miss", (paths["count"], None), 1,
         r"^spare map: .*11 statements in COMPONENTS, 12 declared$"),
        ("a layout cut off in its components", (paths["cut_short"], None), 1,
         r"^spare map: .*section COMPONENTS has no end$"),
        ("a taken spare that the layout lacks", (good, stranger), 1,
         r"^spare map: taken spares that the layout does not hold: spare_c005_inv_0$"),
        ("a missing layout", (absent, None), 1, r"^spare map: DEF .*absent.def not found$"),
    ]

    def run_case(index, case_input):
        layout, taken = case_input
        output = os.path.join(folder, f"map_{index}.csv")
        command = [sys.executable, SCRIPT, "--def", layout, "--mix", MIX, "--out", output]
        if taken:
            command += ["--used", taken]
        return run_logged(command, os.path.join(folder, f"case_{index}.log"), output)

    return judge_cases("spare-map-selftest", cases, run_case)


if __name__ == "__main__":
    sys.exit(main())
