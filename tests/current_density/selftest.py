# Current density check self-test

import os
import re
import shutil
import subprocess
import sys

CASES_DIR = os.path.join("tests", "cases", "current_density")
CHECK = os.path.join("scripts", "check_current_density.py")


def run_check(ir_dir, lef, log_path):
    command = [sys.executable, CHECK, "--ir-dir", ir_dir, "--def", os.path.join(CASES_DIR, "layout.def"),
               "--tech-lef", lef, "--nets", "VDD"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


# Write a changed copy of a case file
def changed_copy(source, target, edit):
    with open(source) as original:
        text = original.read()
    edited = edit(text)
    if edited == text:
        return False
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as copy:
        copy.write(edited)
    return True


def main():
    folder = sys.argv[1]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    lef = os.path.join(CASES_DIR, "tech.lef")
    pass_csv = os.path.join(CASES_DIR, "pass", "VDD.current.csv")

    # Make the broken inputs
    broken = {
        "unparsed": changed_copy(pass_csv, os.path.join(folder, "unparsed", "VDD.current.csv"),
                                 lambda text: text + "Metal5,12.0000,20.0000,Metal5,fourteen,20.0000,1.0e-04\n"),
        "column": changed_copy(pass_csv, os.path.join(folder, "column", "VDD.current.csv"),
                               lambda text: text.replace(",Current\n", ",Amperes\n", 1)),
        "limit": changed_copy(lef, os.path.join(folder, "limit", "tech.lef"),
                              lambda text: re.sub(r"(LAYER Metal5\n(?:.*\n)*?)  DCCURRENTDENSITY AVERAGE 2 ;\n", r"\1", text, count=1)),
        "table": changed_copy(lef, os.path.join(folder, "table", "tech.lef"),
                              lambda text: text.replace("DCCURRENTDENSITY AVERAGE 2 ;",
                                                        "DCCURRENTDENSITY AVERAGE\n    WIDTH 0.2 2.0 ;\n    TABLEENTRIES 2 2.2 ;", 1)),
    }

    # Case, current folder, LEF, exit expected, text expected in the log
    cases = [
        ("currents under the limit", os.path.join(CASES_DIR, "pass"), lef, 0, r"^current density: PASS"),
        ("one Metal5 segment over the limit", os.path.join(CASES_DIR, "over"), lef, 1,
         r"^  over: Metal5 1\.339, .* \(10\.00, 20\.00\) to \(50\.00, 20\.00\)"),
        ("an unparsed line", os.path.join(folder, "unparsed"), lef, 1, r"unparsed line"),
        ("the current column missing", os.path.join(folder, "column"), lef, 1, r"columns missing: Current"),
        ("a layer without a limit", os.path.join(CASES_DIR, "pass"), os.path.join(folder, "limit", "tech.lef"), 1,
         r"layer Metal5 has no DCCURRENTDENSITY"),
        ("a limit table", os.path.join(CASES_DIR, "pass"), os.path.join(folder, "table", "tech.lef"), 1,
         r"unparsed DCCURRENTDENSITY"),
        ("a missing current file", os.path.join(folder, "absent"), lef, 1, r"current file .* not found"),
    ]

    passed = 0
    failed = 0
    for index, (name, ir_dir, case_lef, expected_status, expected_text) in enumerate(cases, start=1):
        print(f"Case {index}: {name}")
        if not all(broken.values()):
            missing = ", ".join(key for key, done in broken.items() if not done)
            print(f"  miss: the edits found nothing to change ({missing})")
            failed += 1
            continue
        status, log = run_check(ir_dir, case_lef, os.path.join(folder, f"case{index}.log"))
        misses = []
        if (status == 0) != (expected_status == 0):
            misses.append(f"exit {status}, expected {'0' if expected_status == 0 else 'non-zero'}")
        if not re.search(expected_text, log, re.M):
            misses.append(f"no line matching '{expected_text}'")
        if misses:
            print(f"  miss: {'; '.join(misses)}")
            failed += 1
        else:
            print(f"  exit {status}, as expected")
            passed += 1

    print(f"current-density-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
