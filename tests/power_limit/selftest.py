# Power limit check self-test

import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from case_runner import judge_cases

CHECK = os.path.join("scripts", "check_power_limit.py")
LIMIT_MW = "30.5"


def run_check(power, log_path):
    command = [sys.executable, CHECK, "--power", power, "--limit-mw", LIMIT_MW, "--name", "a made-up report"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


# Write a made-up power report, in watts, with the groups of the grid analysis
def write_report(path, milliwatts, total=True):
    report = {}
    for group, figure in milliwatts.items():
        report[group] = {"internal": figure * 1e-3, "switching": 0.0, "leakage": 0.0, "total": figure * 1e-3}
    if total:
        figure = sum(milliwatts.values()) * 1e-3
        report["Total"] = {"internal": figure, "switching": 0.0, "leakage": 0.0, "total": figure}
    with open(path, "w") as copy:
        json.dump(report, copy, indent=2)
    return path


def main():
    folder = sys.argv[1]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Make the inputs: 29.0 mW, 31.0 mW, one without its total, one that is no JSON
    under = {"Sequential": 9.0, "Combinational": 2.0, "Clock": 8.0, "Macro": 10.0, "Pad": 0.0}
    over = {"Sequential": 11.0, "Combinational": 2.0, "Clock": 8.0, "Macro": 10.0, "Pad": 0.0}
    passing = write_report(os.path.join(folder, "power_under.json"), under)
    failing = write_report(os.path.join(folder, "power_over.json"), over)
    no_total = write_report(os.path.join(folder, "power_no_total.json"), under, total=False)
    broken = os.path.join(folder, "power_broken.json")
    with open(broken, "w") as copy:
        copy.write('{"Total": {"total": ')

    # Case, report, exit expected, text expected in the log
    cases = [
        ("29.0 mW against 30.5 mW", passing, 0, r"^power limit: PASS, 29\.000 mW"),
        ("31.0 mW against 30.5 mW", failing, 1, r"^power limit: FAIL, 31\.000 mW is 0\.500 mW over"),
        ("the total missing", no_total, 1, r"no total power"),
        ("a report cut short", broken, 1, r"is not JSON"),
        ("the report missing", os.path.join(folder, "absent.json"), 1, r"power report .* not found"),
    ]

    return judge_cases("power-limit-selftest", cases,
                       lambda index, power: run_check(power, os.path.join(folder, f"case{index}.log")))


if __name__ == "__main__":
    sys.exit(main())
