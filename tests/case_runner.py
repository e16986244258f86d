# Self-test cases

import os
import re
import shutil
import subprocess


def judge_cases(label, cases, run_case):
    """Run each case as run_case(index, input), hold its exit and log to the expected ones, and count them.

    A case is (name, input, expected exit, text expected in the log); any non-zero exit counts as a failure.
    """
    passed = 0
    failed = 0
    for index, (name, case_input, expected_status, expected_text) in enumerate(cases, start=1):
        print(f"Case {index}: {name}")
        status, log = run_case(index, case_input)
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
    print(f"{label}: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def run_logged(command, log_path, output=None):
    """Run a command and return its exit and its log, with the text of its output file after the log.

    The log is saved as log_path, so that a miss can be read again.
    """
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = result.stdout
    if output is not None and os.path.isfile(output):
        with open(output) as written:
            log += written.read()
    with open(log_path, "w") as saved:
        saved.write(log)
    return result.returncode, log


def fresh_folder(path):
    """Empty a case folder, or make it, and return its path."""
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path
