# Floorplan comparison self-test

import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from case_runner import judge_cases

CHECK = os.path.join("scripts", "compare_floorplan.py")


def run_check(reference, floorplan, masters, log_path):
    command = [sys.executable, CHECK, "--reference", reference, "--floorplan", floorplan, "--macros", *masters]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


# Write a copy of the floorplan with one line changed
def changed_copy(source, target, pattern, change):
    with open(source) as original:
        lines = original.readlines()
    for index, line in enumerate(lines):
        if re.search(pattern, line):
            lines[index] = change(line)
            break
    else:
        raise SystemExit(f"floorplan-compare-selftest: no line matches {pattern} in {source}")
    with open(target, "w") as copy:
        copy.writelines(lines)


def shift_first_point(line, step=480):
    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    x = int(match.group(1)) + step
    return line[:match.start()] + f"( {x} {match.group(2)} )" + line[match.end():]


# Move the first signal pin, past the supply taps that open the section
def move_signal_pin(source, target):
    with open(source) as original:
        text = original.read()
    start = text.index("\nPINS ")
    match = re.compile(r"- (?!VDD |VSS )\S+ \+ NET .*?\+ (FIXED|PLACED) \(\s*(-?\d+)", re.S).search(text, start)
    if match is None:
        raise SystemExit(f"floorplan-compare-selftest: no placed signal pin in {source}")
    moved = str(int(match.group(2)) + 480)
    with open(target, "w") as copy:
        copy.write(text[:match.start(2)] + moved + text[match.end(2):])


def main():
    floorplan = sys.argv[1]
    folder = sys.argv[2]
    masters = sys.argv[3:]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Changed copies: a signal pin, a macro, a strap piece and the outline's first corner, each one track east
    print(f"floorplan-compare-selftest: changed copies of {floorplan}")
    macro_pattern = r"^\s*- \S+ (" + "|".join(re.escape(master) for master in masters) + r") "
    copies = {
        "macro": macro_pattern,
        "grid": r"^\s*NEW Metal5 ",
        "outline": r"^DIEAREA",
    }
    paths = {name: os.path.join(folder, f"floorplan_{name}.def") for name in ["pin", *copies]}
    move_signal_pin(floorplan, paths["pin"])
    for name, pattern in copies.items():
        changed_copy(floorplan, paths[name], pattern, shift_first_point)

    # Case, floorplan under check, exit expected, text expected in the log
    cases = [
        ("the floorplan against itself", floorplan, 0, r"^floorplan compare: PASS"),
        ("a signal pin one track east", paths["pin"], 1, r"^  pins +\d+ +\d+ +1$"),
        ("a macro one track east", paths["macro"], 1, r"^  macros +15 +15 +1$"),
        ("a Metal5 strap piece one track east", paths["grid"], 1, r"^  net V\S+ lacks 1 x Metal5"),
        ("the outline's first corner one track east", paths["outline"], 1, r"^  DIEAREA:"),
        ("the floorplan missing", os.path.join(folder, "absent.def"), 1, r"DEF .* not found"),
    ]

    status = judge_cases("floorplan-compare-selftest", cases,
                         lambda index, path: run_check(floorplan, path, masters, os.path.join(folder, f"case{index}.log")))

    # Drop the copies, each as large as the floorplan
    for path in paths.values():
        os.remove(path)

    return status


if __name__ == "__main__":
    sys.exit(main())
