# Self-test cases

import re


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
