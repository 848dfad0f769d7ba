#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Text mutants of the atomic quiesce logic through the testbench
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Text mutants of the patched RTL")
parser.add_argument("mutants", help="mutant list, one tab-separated entry a line")
parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
parser.add_argument("--files", required=True, help="RTL files in compile order, all in --rtl")
parser.add_argument("--work", required=True, help="folder for the mutated copies and logs")
parser.add_argument("--simulate", required=True,
                    help="shell command of one bench run, with {sources}, {run} and {log} to fill in")
parser.add_argument("--runs", required=True, help="bench runs to try, in order")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=float, default=120.0, help="seconds before a run counts as hung")
options = parser.parse_args()


def stop(reason):
    print(f"ECO_MUTANTS FAIL {reason}", flush=True)
    sys.exit(1)


rtl = pathlib.Path(options.rtl)
work = pathlib.Path(options.work)
files = options.files.split()
runs = options.runs.split()
if not files or not runs:
    stop("no RTL files or no runs given")
for name in files:
    if pathlib.Path(name).parent != rtl:
        stop(f"{name} is not in {rtl}")

# ----------------------------------------------------------------------------
# Mutant list
# ----------------------------------------------------------------------------

mutants = []
for number, line in enumerate(pathlib.Path(options.mutants).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 4:
        stop(f"list line {number}: four tab-separated fields expected")
    name, unit, old, new = (field.replace("\\n", "\n") for field in fields)
    text = (rtl / unit).read_text() if (rtl / unit).is_file() else ""
    if text.count(old) != 1:
        stop(f"list: {name} matches {unit} {text.count(old)} times")
    mutants.append((name, unit, old, new))
if not mutants:
    stop("the list holds no mutant")

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when its last BENCH line says so; a hang counts as caught
def run_passes(folder, run):
    sources = " ".join(str(folder / pathlib.Path(name).name) for name in files)
    log = folder / f"{run}.log"
    command = options.simulate.format(sources=sources, run=run, log=log)
    try:
        subprocess.run(command, shell=True, timeout=options.timeout,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        return False
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("BENCH ")]
    return bool(lines) and lines[-1] == "BENCH PASS"


def try_mutant(mutant):
    name, unit, old, new = mutant
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder)
    target = folder / unit
    target.write_text(target.read_text().replace(old, new))
    for run in runs:
        if not run_passes(folder, run):
            return name, run
    return name, None


shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# With no mutant on, every run must pass
clean = work / "clean"
shutil.copytree(rtl, clean)
for run in runs:
    if not run_passes(clean, run):
        stop(f"run {run} fails with no mutant on (see {clean / (run + '.log')})")

caught = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
    for name, run in pool.map(try_mutant, mutants):
        if run:
            caught += 1
            print(f"caught   {name}  by test={run}", flush=True)
        else:
            print(f"SURVIVED {name}", flush=True)

if caught != len(mutants):
    stop(f"caught {caught} of {len(mutants)}")
print(f"ECO_MUTANTS PASS caught {caught} of {len(mutants)}", flush=True)
