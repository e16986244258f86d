# Floorplan check self-test

import os
import re
import shutil
import subprocess
import sys


def die_box(text):
    points = re.search(r"^DIEAREA (.*) ;$", text, re.M).group(1)
    values = [int(value) for value in re.findall(r"-?\d+", points)]
    xs = values[0::2]
    ys = values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


# Move one macro into the notch
def move_macro_into_notch(text):
    x1, y1, x2, y2 = die_box(text)
    x = x1 + (x2 - x1) * 3 // 4
    y = y1 + (y2 - y1) * 3 // 4
    pattern = r"^(\s*- u_slot_0_0\.u_sram \S+ \+ FIXED )\( -?\d+ -?\d+ \)"
    edited, count = re.subn(pattern, rf"\g<1>( {x} {y} )", text, count=1, flags=re.M)
    return edited, count


# Move one PCS pin to the west edge
def move_pin_to_west_edge(text):
    x1, y1, x2, y2 = die_box(text)
    pin = re.search(r"^\s*- pcs_txd\[0\] .*?;", text, re.M | re.S)
    if pin is None:
        return text, 0
    layer_box = re.search(r"\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( -?\d+ -?\d+ \)", pin.group(0))
    x = x1 - int(layer_box.group(1))
    y = y1 + (y2 - y1) // 4
    moved = re.sub(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)", rf"+ \g<1> ( {x} {y} )", pin.group(0), count=1)
    return text[:pin.start()] + moved + text[pin.end():], 1


# Cut one scan flop off its chain
def cut_scan_link(text):
    nets = text.index("\nNETS ")
    link = re.compile(r" \( \S+ SCD \)")
    found = link.search(text, nets)
    if found is None:
        return text, 0
    return text[:found.start()] + text[found.end():], 1


# Add a scan flop beside the first one that is no spare, with clock, scan enable and scan data on a tie cell's net
# With on_clock_tree, its clock pin joins the first flop's clock net instead.
def add_tied_flop(text, flop, tie, on_clock_tree=False):
    scan_cell = os.environ["SCAN_CELL"]
    first = re.search(rf"^\s*- (?!spare_)(\S+) {scan_cell} .*?\( (-?\d+) (-?\d+) \) (\w+) ;\n", text, re.M)
    if first is None:
        return text, 0
    name, x, y, orient = first.groups()
    added = (f"    - {flop} {scan_cell} + PLACED ( {x} {y} ) {orient} ;\n"
             f"    - {tie} sg13g2_tielo + PLACED ( {x} {y} ) {orient} ;\n")
    text = text[:first.end()] + added + text[first.end():]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 2} ;", text, count=1, flags=re.M)

    tied = ["SCE", "SCD", "D", "RESET_B"]
    if on_clock_tree:
        clock_pin = f"( {name} CLK )"
        nets = text.index("\nNETS ")
        if text.find(clock_pin, nets) < 0:
            return text, 0
        text = text[:nets] + text[nets:].replace(clock_pin, f"{clock_pin} ( {flop} CLK )", 1)
    else:
        tied.insert(0, "CLK")
    pins = " ".join(f"( {flop} {pin} )" for pin in tied)
    net = f"    - {tie}_net ( {tie} L_LO ) {pins} + USE SIGNAL ;\n"
    text = text.replace("\nEND NETS\n", f"\n{net}END NETS\n", 1)
    text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", text, count=1, flags=re.M)
    return text, 1


# Case, edit, checks that must turn from PASS to FAIL
CASES = [
    ("macro in the notch", move_macro_into_notch, ["notch", "macros in die", "macro arms"]),
    ("PCS pin on the west edge", move_pin_to_west_edge, ["pins pcs"]),
    ("scan flop cut off its chain", cut_scan_link, ["scan chains", "scan coverage"]),
    ("tied-off flop that is no spare", lambda text: add_tied_flop(text, "u_extra.held_q", "u_extra.tie"),
     ["scan coverage", "scan enable"]),
    ("spare flop with its clock on the tree",
     lambda text: add_tied_flop(text, "spare_selftest_flop_0", "spare_selftest_tielo_0", on_clock_tree=True),
     ["scan coverage", "scan enable"]),
]

# Case and edit after which every check must give what it gives on the unchanged copy
KEPT_CASES = [
    ("tied-off spare flop", lambda text: add_tied_flop(text, "spare_selftest_flop_0", "spare_selftest_tielo_0")),
]


def run_check(command, def_path, log_path):
    environment = dict(os.environ, CHECK_INPUT=def_path)
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    verdicts = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"^(PASS|FAIL) ([^:]+):", line)
            if match:
                verdicts[match.group(2)] = match.group(1)
    return result.returncode, verdicts


# Write a case's edited copy and check it; None when the edit finds nothing to change
def run_case(command, text, folder, index, name, edit):
    print(f"Case {index}: {name}")
    edited, count = edit(text)
    if count != 1:
        print("  miss: the edit found nothing to change")
        return None
    case_def = os.path.join(folder, f"case{index}.def")
    with open(case_def, "w") as output:
        output.write(edited)
    return run_check(command, case_def, os.path.join(folder, f"case{index}.log"))


def main():
    placed_def, folder, command = sys.argv[1], sys.argv[2], sys.argv[3:]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(placed_def) as source:
        text = source.read()

    # Run the check on an unchanged copy
    base_def = os.path.join(folder, "unchanged.def")
    shutil.copyfile(placed_def, base_def)
    print(f"Checking an unchanged copy of {placed_def}")
    base_status, base = run_check(command, base_def, os.path.join(folder, "unchanged.log"))
    print(f"  exit {base_status}; failing checks: {', '.join(k for k, v in base.items() if v == 'FAIL') or 'none'}")

    passed = 0
    failed = 0
    for index, (name, edit, expected) in enumerate(CASES, start=1):
        result = run_case(command, text, folder, index, name, edit)
        if result is None:
            failed += 1
            continue
        status, verdicts = result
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

    for index, (name, edit) in enumerate(KEPT_CASES, start=len(CASES) + 1):
        result = run_case(command, text, folder, index, name, edit)
        if result is None:
            failed += 1
            continue
        status, verdicts = result
        changed = [check for check in sorted(set(base) | set(verdicts)) if base.get(check) != verdicts.get(check)]
        if status != base_status or changed or not verdicts:
            print(f"  miss: exit {status} against {base_status}; changed: {', '.join(changed) or 'none'}")
            failed += 1
        else:
            print(f"  exit {status}; every check as on the unchanged copy ({len(verdicts)} checks)")
            passed += 1

    print(f"floorplan-check-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
