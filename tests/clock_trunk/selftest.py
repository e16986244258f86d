# Clock trunk check self-test

import os
import re
import shutil
import subprocess
import sys


def net_block(text, net):
    """Return the start and end of a net's entry in the NETS section."""
    nets = text.index("\nNETS ")
    found = re.compile(rf"^    - {re.escape(net)} .*?;\n", re.M | re.S).search(text, nets)
    if found is None:
        return None
    return found.start(), found.end()


# Take the wide rule off the clk_link trunk
def drop_trunk_rule(text):
    span = net_block(text, "clk_link")
    if span is None:
        return text, 0
    entry = text[span[0]:span[1]]
    edited, count = re.subn(r" \+ NONDEFAULTRULE \S+", "", entry, count=1)
    return text[:span[0]] + edited + text[span[1]:], count


# Move one Metal5 wire of the clk_link trunk down to Metal3
def lower_trunk_wire(text):
    span = net_block(text, "clk_link")
    if span is None:
        return text, 0
    entry = text[span[0]:span[1]]
    edited, count = re.subn(r"NEW Metal5 (\( \d+ \d+ \) \( \d+ \* \))", r"NEW Metal3 \1", entry, count=1)
    return text[:span[0]] + edited + text[span[1]:], count


# Case, edit, checks that must turn from PASS to FAIL
CASES = [
    ("clk_link trunk without its rule", drop_trunk_rule, ["trunk clk_link rule", "trunk clk_link width"]),
    ("clk_link trunk wire on Metal3", lower_trunk_wire, ["trunk clk_link layers"]),
]


def run_check(command, def_path, log_path):
    environment = dict(os.environ, CHECK_INPUT=def_path)
    environment.pop("CHECK_SPEF", None)
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    verdicts = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"^(PASS|FAIL) ([^:]+):", line)
            if match:
                verdicts[match.group(2)] = match.group(1)
    return result.returncode, verdicts


def main():
    routed_def, folder, command = sys.argv[1], sys.argv[2], sys.argv[3:]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(routed_def) as source:
        text = source.read()

    # Run the check on an unchanged copy
    base_def = os.path.join(folder, "unchanged.def")
    shutil.copyfile(routed_def, base_def)
    print(f"Checking an unchanged copy of {routed_def}")
    base_status, base = run_check(command, base_def, os.path.join(folder, "unchanged.log"))
    print(f"  exit {base_status}; failing checks: {', '.join(k for k, v in base.items() if v == 'FAIL') or 'none'}")

    passed = 0
    failed = 0
    for index, (name, edit, expected) in enumerate(CASES, start=1):
        print(f"Case {index}: {name}")
        edited, count = edit(text)
        if count != 1:
            print("  miss: the edit found nothing to change")
            failed += 1
            continue
        case_def = os.path.join(folder, f"case{index}.def")
        with open(case_def, "w") as output:
            output.write(edited)
        status, verdicts = run_check(command, case_def, os.path.join(folder, f"case{index}.log"))
        misses = []
        if status == 0:
            misses.append("the check passed")
        for check in expected:
            if base.get(check) != "PASS":
                misses.append(f"'{check}' is {base.get(check, 'missing')} on the unchanged copy")
            elif verdicts.get(check) != "FAIL":
                misses.append(f"'{check}' is {verdicts.get(check, 'missing')}")
        if misses:
            print(f"  miss: {'; '.join(misses)}")
            failed += 1
        else:
            print(f"  exit {status}; {', '.join(expected)}: PASS on the unchanged copy, FAIL here")
            passed += 1

    print(f"clock-trunk-check-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
