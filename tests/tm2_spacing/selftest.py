# TopMetal2 spacing check self-test

import os
import re
import shutil
import subprocess
import sys

# Case, settings that differ from the flow's, whether the floorplan must stop on spacing
# The VDD and VSS bars of a tap each span two TopMetal1 straps of their net, half a strap pitch apart, so
# they run side by side for 43.5 um, under the rule's 50 um: TAP_SPACING alone cannot break the rule.
# 14 um straps lengthen the bars to 89 um, side by side for 51.5 um.
CASES = [
    ("taps as the flow builds them", {}, False),
    ("bars 3 um apart, side by side for 43.5 um", {"TAP_SPACING": "3"}, False),
    ("bars 10 um apart, side by side for 51.5 um", {"TOPMETAL1_STRAP_WIDTH": "14"}, False),
    ("bars 5 um apart, side by side for 51.5 um", {"TOPMETAL1_STRAP_WIDTH": "14", "TAP_SPACING": "5"}, False),
    ("bars 4.99 um apart, side by side for 51.5 um", {"TOPMETAL1_STRAP_WIDTH": "14", "TAP_SPACING": "4.99"}, True),
    ("bars 3 um apart, side by side for 51.5 um", {"TOPMETAL1_STRAP_WIDTH": "14", "TAP_SPACING": "3"}, True),
]


def run_floorplan(command, folder, settings):
    os.makedirs(folder)
    environment = dict(os.environ, STAGE_OUTPUT=os.path.join(folder, "2_floorplan.odb"), FLOW_REPORTS=os.path.join(folder, "reports"))
    environment.update(settings)
    log_path = os.path.join(folder, "floorplan.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    found = re.search(r"^TopMetal2 spacing faults: (\d+)$", text, re.M)
    faults = int(found.group(1)) if found else None
    error = re.search(r"FLW-0031\] Power grid faults: (\d+) spacing, 0 macro stripes, 0 in the notch, 0 open supply pins", text)
    return result.returncode, faults, error, log_path


def main():
    netlist, scratch, command = sys.argv[1], sys.argv[2], sys.argv[3:]
    shutil.rmtree(scratch, ignore_errors=True)
    os.environ["STAGE_INPUT"] = netlist
    passed = 0
    failed = 0
    for index, (name, settings, must_fail) in enumerate(CASES, start=1):
        shown = ", ".join(f"{key} = {value}" for key, value in settings.items()) or "no setting changed"
        print(f"Case {index}: {name} ({shown})")
        status, faults, error, log_path = run_floorplan(command, os.path.join(scratch, f"case{index}"), settings)
        if faults is None:
            print(f"  miss: the floorplan did not reach the spacing check, see {log_path}")
            failed += 1
        elif must_fail and status != 0 and faults > 0 and error and int(error.group(1)) == faults:
            print(f"  exit {status}; {faults} spacing faults, and only those, stopped the floorplan")
            passed += 1
        elif not must_fail and status == 0 and faults == 0:
            print("  exit 0; no spacing fault")
            passed += 1
        else:
            print(f"  miss: exit {status}, {faults} spacing faults, see {log_path}")
            failed += 1
    print(f"tm2-spacing-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
