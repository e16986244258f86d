# Hand-made mutant runs

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

RUN_SECONDS = 600

OPTIONS = {
    "--cases": "folder of mutant patches and the survivors file",
    "--sources": "patched sources that the mutants apply to",
    "--list": "simulator file list of the unmutated design",
    "--out": "work folder",
    "--tests": "bench tests, separated by spaces",
    "--simulate": "simulator command with {list} and {test}",
}

parser = argparse.ArgumentParser()
for option, text in OPTIONS.items():
    parser.add_argument(option, required=True, help=text)
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()

cases = pathlib.Path(arguments.cases)
sources = pathlib.Path(arguments.sources)
out = pathlib.Path(arguments.out)
tests = arguments.tests.split()
base_list = pathlib.Path(arguments.list).read_text().splitlines()
print_lock = threading.Lock()
start = time.monotonic()


def say(text):
    with print_lock:
        print(text, flush=True)


def read_survivors(path):
    survivors = {}
    if not path.is_file():
        return survivors, [f"survivors file {path} not found"]
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"(\S+)\s+(\S.*)$", line)
        if not match:
            problems.append(f"{path}:{number}: no reason after the mutant's name")
            continue
        survivors[match.group(1)] = match.group(2)
    return survivors, problems


def make_mutant(patch):
    """Copy the files that a patch touches, apply it, and return the mutant's file list."""
    folder = out / patch.stem
    shutil.rmtree(folder, ignore_errors=True)
    touched = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)
    if not touched:
        raise RuntimeError("the patch names no file")
    mutant_list = list(base_list)
    for name in touched:
        original = sources / name
        copy = folder / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(original, copy)
        matches = [index for index, line in enumerate(mutant_list) if line == str(original)]
        if len(matches) != 1:
            raise RuntimeError(f"{original} stands {len(matches)} times in {arguments.list}")
        mutant_list[matches[0]] = str(copy)
    with patch.open() as stream:
        applied = subprocess.run(["patch", "-s", "-p1", "-d", str(folder)], stdin=stream,
                                 capture_output=True, text=True)
    if applied.returncode != 0:
        raise RuntimeError(f"the patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
    for name in touched:
        if (folder / name).read_bytes() == (sources / name).read_bytes():
            raise RuntimeError(f"the patch leaves {name} unchanged")
    list_file = folder / "files.f"
    list_file.write_text("\n".join(mutant_list) + "\n")
    return list_file


def run_test(label, list_file, test):
    """Run one bench test and return PASS, FAIL or ERROR with a detail."""
    log = out / label / f"{test}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = arguments.simulate.format(list=shlex.quote(str(list_file)), test=test)
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return "ERROR", f"no end within {RUN_SECONDS} s"
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH FAIL")]
    if status == 0 and lines and lines[-1] == "BENCH PASS":
        return "PASS", ""
    if verdicts:
        errors = sum(1 for line in lines if line.startswith("ERROR"))
        return "FAIL", f"{errors} errors"
    return "ERROR", f"exit {status}, no verdict in {log}"


def run_all(label, list_file, pool):
    jobs = {test: pool.submit(run_test, label, list_file, test) for test in tests}
    results = {}
    for test, job in jobs.items():
        results[test] = job.result()
        verdict, detail = results[test]
        say(f"  {label} test={test}: {verdict}" + (f" ({detail})" if detail else ""))
    return results


survivors, problems = read_survivors(cases / "survivors")
patches = sorted(cases.glob("*.patch"))
if not patches:
    problems.append(f"no mutant patches in {cases}")
for name in survivors:
    if not (cases / f"{name}.patch").is_file():
        problems.append(f"survivors names {name}, which has no patch")
out.mkdir(parents=True, exist_ok=True)
killed = []
survived = []

with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    # run the unmutated design first
    say(f"control: unmutated sources, {len(tests)} runs")
    control = run_all("control", pathlib.Path(arguments.list), pool)
    broken = [test for test, (verdict, _) in control.items() if verdict != "PASS"]
    if broken:
        problems.append(f"the unmutated design does not pass {', '.join(broken)}")

    # build every mutant, then queue all their runs
    lists = {}
    for patch in patches:
        try:
            lists[patch.stem] = make_mutant(patch)
        except (OSError, RuntimeError) as error:
            problems.append(f"mutant {patch.stem}: {error}")
    for name, list_file in lists.items():
        header = (cases / f"{name}.patch").read_text().splitlines()[0]
        say(f"mutant {name}: {header.partition(': ')[2] or header}")
        results = run_all(name, list_file, pool)
        failed = [test for test, (verdict, _) in results.items() if verdict == "FAIL"]
        errors = [test for test, (verdict, _) in results.items() if verdict == "ERROR"]
        if errors:
            problems.append(f"mutant {name}: no verdict from {', '.join(errors)}")
            say(f"mutant {name}: ERROR in {', '.join(errors)}")
        elif failed:
            killed.append(name)
            say(f"mutant {name}: killed, {len(failed)} of {len(tests)} runs fail: {' '.join(failed)}")
            if name in survivors:
                problems.append(f"mutant {name} is listed as a survivor but was killed")
        else:
            survived.append(name)
            if name in survivors:
                say(f"mutant {name}: SURVIVED, listed: {survivors[name]}")
            else:
                say(f"mutant {name}: SURVIVED, not listed in {cases / 'survivors'}, FAIL")
                problems.append(f"mutant {name} survived and is not listed")

for problem in problems:
    print(f"ERROR {problem}")
listed = sum(1 for name in survived if name in survivors)
print(f"mutants: {len(patches)} made, {len(killed)} killed, {len(survived)} survived ({listed} listed), "
      f"{len(problems)} problems, {time.monotonic() - start:.1f} s")
sys.exit(1 if problems else 0)
