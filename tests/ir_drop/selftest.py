# IR drop check self-test

import json
import os
import re
import shutil
import subprocess
import sys

CASES_DIR = os.path.join("tests", "cases", "ir_drop")
CHECK = os.path.join("scripts", "check_ir_drop.py")


def run_check(report, log_path, pins=None):
    command = [sys.executable, CHECK, "--report", report]
    if pins:
        command += ["--ir-dir", pins, "--power", os.path.join(pins, "power.json")]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


def main():
    folder = sys.argv[1]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Drop the figure from a copy of the passing report
    with open(os.path.join(CASES_DIR, "report_pass.json")) as source:
        report = json.load(source)
    del report["figures"]["ir_drop_pct"]
    no_figure = os.path.join(folder, "report_no_figure.json")
    with open(no_figure, "w") as copy:
        json.dump(report, copy)

    # Keep the power report of a folder whose voltage files are missing
    no_voltages = os.path.join(folder, "no_voltages")
    os.makedirs(no_voltages)
    shutil.copy(os.path.join(CASES_DIR, "pins_pass", "power.json"), no_voltages)

    # Case, report, pin voltages, exit expected, text expected in the log
    passing = os.path.join(CASES_DIR, "report_pass.json")
    cases = [
        ("every rail under 1.15 %", passing, None, 0, r"^ir drop: PASS"),
        ("VSS at 1.3 %", os.path.join(CASES_DIR, "report_over.json"), None, 1, r"^  VSS +1\.3000 +- +FAIL"),
        ("the figure missing", no_figure, None, 1, r"figure ir_drop_pct missing"),
        ("the report missing", os.path.join(folder, "absent.json"), None, 1, r"report .* not found"),
        ("analysed pins under 1.15 %", passing, os.path.join(CASES_DIR, "pins_pass"), 0,
         r"^ir drop: PASS, worst 0\.6667 %"),
        ("analysed VSS pin at 1.35 %, report under", passing, os.path.join(CASES_DIR, "pins_over"), 1,
         r"^  VSS +0\.6000 +1\.3500 +FAIL +u_b/VSS"),
        ("a voltage file missing", passing, no_voltages, 1, r"voltage file .* not found"),
    ]

    passed = 0
    failed = 0
    for index, (name, report_path, pins, expected_status, expected_text) in enumerate(cases, start=1):
        print(f"Case {index}: {name}")
        status, log = run_check(report_path, os.path.join(folder, f"case{index}.log"), pins)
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

    print(f"ir-check-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
