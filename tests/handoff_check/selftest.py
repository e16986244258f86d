# Hand-off check self-test

import os
import re
import shutil
import subprocess
import sys

TOP = "aardwolf_advb"
PROJECT_SDC = ""


def replace_file(folder, name, text):
    os.unlink(os.path.join(folder, name))
    with open(os.path.join(folder, name), "w") as output:
        output.write(text)


def read_view(handoff, name):
    with open(os.path.join(handoff, name)) as source:
        return source.read()


# Leave out the shift view of the typical corner
def drop_view(handoff, folder):
    os.unlink(os.path.join(folder, f"{TOP}_shift_typ_1p20V_25C.lib"))
    return 1


# Give the fast func view the slow corner's delays, as a session with both corners loaded would
def slow_fast_view(handoff, folder):
    slow, fast = f"{TOP}_func_slow_1p08V_125C", f"{TOP}_func_fast_1p32V_m40C"
    text, count = re.subn(rf"\b{slow}\b", fast, read_view(handoff, f"{slow}.lib"))
    replace_file(folder, f"{fast}.lib", text)
    return count


# Hand off the nominal parasitics as the slow corner's
def nominal_slow_spef(handoff, folder):
    os.unlink(os.path.join(folder, f"{TOP}_slow_1p08V_125C.spef"))
    os.symlink(os.path.join(handoff, f"{TOP}_typ_1p20V_25C.spef"), os.path.join(folder, f"{TOP}_slow_1p08V_125C.spef"))
    return 1


# Obstruct the long arm on TopMetal2
def obstruct_topmetal2(handoff, folder):
    text, count = re.subn(r"(\n  OBS\n)", r"\1    LAYER TopMetal2 ;\n      RECT 0.000 0.000 4308.000 1436.000 ;\n",
                          read_view(handoff, f"{TOP}.lef"), count=1)
    replace_file(folder, f"{TOP}.lef", text)
    return count


# Obstruct the notch on Metal3
def obstruct_notch(handoff, folder):
    text, count = re.subn(r"(    LAYER Metal3 ;\n      RECT \S+ \S+ )\S+ \S+ ;", r"\g<1>4308.000 2872.000 ;",
                          read_view(handoff, f"{TOP}.lef"), count=1)
    replace_file(folder, f"{TOP}.lef", text)
    return count


# Give the outline DEF the bounding box
def box_outline(handoff, folder):
    text, count = re.subn(r"DIEAREA [^;]*;", "DIEAREA ( 0 0 ) ( 4308000 2872000 ) ;", read_view(handoff, f"{TOP}.outline.def"))
    replace_file(folder, f"{TOP}.outline.def", text)
    return count


# Hand off the project's own func constraints, which source the port budget helper
def project_sdc(handoff, folder):
    with open(PROJECT_SDC) as source:
        text = source.read()
    replace_file(folder, f"{TOP}_func_slow_1p08V_125C.sdc", text)
    return text.count("SIGNOFF_SDC_HELPER")


# Take the clk_link reference register from the helper's procedure
def helper_call(handoff, folder):
    name = f"{TOP}_func_slow_1p08V_125C.sdc"
    text, count = re.subn(r"^set outside clk_link$", "set outside [lindex [at_mean_arrival clk_link] 1]",
                          read_view(handoff, name), count=1, flags=re.M)
    replace_file(folder, name, text)
    return count


# Source the helper file by its path
def helper_path(handoff, folder):
    helper = os.environ.get("SIGNOFF_SDC_HELPER", "")
    if not os.path.isfile(helper):
        return 0
    name = f"{TOP}_func_slow_1p08V_125C.sdc"
    text, count = re.subn(r"^(# .*\n)", rf"\g<1>\nsource {helper}\n", read_view(handoff, name), count=1)
    replace_file(folder, name, text)
    return count


# Leave the PCS outputs without an output delay
def no_pcs_delay(handoff, folder):
    name = f"{TOP}_func_slow_1p08V_125C.sdc"
    text, count = re.subn(r"^set_output_delay .*\$pcs_outputs\n", "", read_view(handoff, name), flags=re.M)
    replace_file(folder, name, text)
    return count


# Make every late arrival 0.1 ns later
def late_arrivals(handoff, folder):
    name = f"{TOP}_func_slow_1p08V_125C.sdc"
    text, count = re.subn(r"^(set late_arrival\(\w+\)) ([-0-9.]+)$", lambda match: f"{match[1]} {float(match[2]) + 0.1:.4f}",
                          read_view(handoff, name), flags=re.M)
    replace_file(folder, name, text)
    return count


# Case, edit, session that must fail, and the lines that its log must hold
CASES = [
    ("timing view missing", drop_view, "check", [r"Missing view: .*_shift_typ_1p20V_25C\.lib", r"FLW-0209"]),
    ("fast view with the slow corner's delays", slow_fast_view, "check",
     [r"_func_fast_1p32V_m40C: not a view of 1\.32 V", r"not slower than the corner before it", r"FLW-0205"]),
    ("slow SPEF with nominal capacitance", nominal_slow_spef, "check", [r"_slow_1p08V_125C\.spef: \d+ nets off the factor 1\.12", r"FLW-0205"]),
    ("abstract obstructs TopMetal2", obstruct_topmetal2, "abstract", [r"Obstructions on TopMetal2: 1 boxes on a layer left to the chip", r"FLW-0204"]),
    ("abstract obstructs the notch", obstruct_notch, "abstract", [r"Obstruction on Metal3 reaches into the notch", r"FLW-0204"]),
    ("outline DEF is the bounding box", box_outline, "abstract", [r"FLW-0214"]),
    ("SDC that sources the helper", project_sdc, "constraints", [r"does not read in a bare session", r"FLW-0219"]),
    ("SDC that calls the helper's procedure", helper_call, "constraints",
     [r'invalid command name "at_mean_arrival"', r"FLW-0219"]),
    ("SDC that sources the helper by its path", helper_path, "constraints",
     [r"sources the port budget helper, which defines at_mean_arrival", r"FLW-0220"]),
    ("PCS outputs without an output delay", no_pcs_delay, "constraints",
     [r"check_setup: .*, which the project's constraints do not leave", r"FLW-0222"]),
    ("late arrivals 0.1 ns later", late_arrivals, "constraints", [r"setup_from_inputs \S+ differs from the project's", r"FLW-0222"]),
]


def link_views(handoff, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in os.listdir(handoff):
        if name not in ("logs", "check.log"):
            os.symlink(os.path.abspath(os.path.join(handoff, name)), os.path.join(folder, name))


def run_session(command, folder, log_path):
    environment = dict(os.environ, HANDOFF_DIR=folder)
    with open(log_path, "w") as log:
        result = subprocess.run(["bash", "-c", command], env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


def main():
    global PROJECT_SDC
    handoff, scratch = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    commands = {"abstract": sys.argv[3], "check": sys.argv[4], "constraints": sys.argv[5]}
    PROJECT_SDC = os.path.abspath(sys.argv[6])
    shutil.rmtree(scratch, ignore_errors=True)
    passed = 0
    failed = 0

    # Run both sessions on the views as they are
    print(f"Checking the views of {handoff} as they are")
    folder = os.path.join(scratch, "unchanged")
    link_views(handoff, folder)
    for session in ("abstract", "check", "constraints"):
        status, _ = run_session(commands[session], folder, os.path.join(scratch, f"unchanged_{session}.log"))
        if status == 0:
            print(f"  {session}: exit 0")
        else:
            print(f"  miss: {session} failed on the unchanged views, see unchanged_{session}.log")
            failed += 1

    for index, (name, edit, session, expected) in enumerate(CASES, start=1):
        print(f"Case {index}: {name}")
        folder = os.path.join(scratch, f"case{index}")
        link_views(handoff, folder)
        if edit(handoff, folder) < 1:
            print("  miss: the edit found nothing to change")
            failed += 1
            continue
        log_name = f"case{index}_{session}.log"
        status, log = run_session(commands[session], folder, os.path.join(scratch, log_name))
        misses = [pattern for pattern in expected if not re.search(pattern, log)]
        if status == 0:
            print(f"  miss: {session} passed, see {log_name}")
            failed += 1
        elif misses:
            print(f"  miss: {session} failed without {', '.join(misses)}, see {log_name}")
            failed += 1
        else:
            print(f"  {session} failed as expected: exit {status}, {expected[0]}")
            passed += 1

    print(f"handoff-check-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
