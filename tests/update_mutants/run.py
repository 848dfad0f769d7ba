#!/usr/bin/env python3
# ============================================================================
# run.py
# Text mutants of the update port through the testbench
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import shlex
import shutil
import signal
import subprocess
import sys
import time

UNIT = "rtl/mrr_update_port.sv"
CLASSES = ("control", "data")
MAX_JOBS = 4
ALL_BAR = 0.85
CONTROL_BAR = 0.70

parser = argparse.ArgumentParser(description="Census of text mutants of the update port")
parser.add_argument("mutants", help="mutant list, one tab-separated entry a line")
parser.add_argument("--work", required=True, help="folder for the mutated copies and logs")
parser.add_argument("--simulate", required=True,
                    help="shell command of one bench run, with {sources} and {log} to fill in")
parser.add_argument("--models", default="", help="sources after the design's, such as memory and cell models")
parser.add_argument("--jobs", type=int, default=MAX_JOBS)
parser.add_argument("--timeout", type=float, default=300.0, help="seconds before a run counts as hung")
options = parser.parse_args()


def stop(reason):
    print(f"UPDATE_MUTANTS FAIL {reason}", flush=True)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Design, bench runs and mutant list
# ----------------------------------------------------------------------------

design = json.loads(pathlib.Path("design.json").read_text())
if UNIT not in design["files"]:
    stop(f"design.json does not list {UNIT}")

bench = design["bench"]
runs = list(bench.get("plusargs") or [])
if not runs:
    stop("design.json lists no bench runs")

# Include folders and defines would need options of the simulator, which
# only the make include knows
if design.get("inc") or bench.get("inc") or design.get("defines") or bench.get("defines"):
    stop("design.json sets include folders or defines, which this runner does not pass")
period = f"+period_ns={design['clocks'][0]['period_ns']}"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


source = pathlib.Path(UNIT).read_text()
mutants = []
seen = set()
for number, line in enumerate(pathlib.Path(options.mutants).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 5:
        stop(f"list line {number}: {len(fields)} fields, expected 5")
    name, kind, original, replacement, label = fields
    original = original.replace("\\n", "\n")
    replacement = replacement.replace("\\n", "\n")
    if kind not in CLASSES:
        stop(f"list line {number}: {name} has class '{kind}'")
    if name in seen:
        stop(f"list line {number}: {name} listed twice")
    if original == replacement:
        stop(f"list line {number}: {name} changes nothing")
    matches = source.count(original)
    if matches != 1:
        stop(f"list: {name} matches {UNIT} {matches} times")
    seen.add(name)
    mutants.append({"name": name, "kind": kind, "original": original,
                    "replacement": replacement, "label": label})
if not mutants:
    stop("the mutant list is empty")

# ----------------------------------------------------------------------------
# One bench run
# ----------------------------------------------------------------------------

jobs = max(1, min(options.jobs, MAX_JOBS))
work = pathlib.Path(options.work)
for folder in ("base", "mutants"):
    shutil.rmtree(work / folder, ignore_errors=True)


def sources(unit):
    files = [str(unit) if name == UNIT else name for name in design["files"]]
    return " ".join(shlex.quote(name) for name in files + bench["files"]) + " " + options.models


# A run is caught when it hangs, exits non-zero, prints BENCH FAIL, or ends
# without BENCH PASS as its last bench verdict. A non-zero exit with no
# verdict at all is taken as a copy that did not build.
def simulate(unit, plusargs, log):
    command = options.simulate.format(sources=f"{sources(unit)} {plusargs} {period}", log=shlex.quote(str(log)))
    started = time.monotonic()
    process = subprocess.Popen(command, shell=True, start_new_session=True)
    try:
        status = process.wait(timeout=options.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "hang", time.monotonic() - started
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace").splitlines() if log.exists() else []
    verdicts = [line for line in text if line.startswith("BENCH ")]
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "BENCH FAIL", seconds
    if status != 0:
        return ("exit status" if verdicts else "no build"), seconds
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        return "no BENCH PASS", seconds
    return "pass", seconds


# ----------------------------------------------------------------------------
# Runs with no mutant on
# ----------------------------------------------------------------------------

(work / "base").mkdir(parents=True)
start = time.monotonic()


def base_run(plusargs):
    return simulate(UNIT, plusargs, work / "base" / f"{run_name(plusargs)}.log")


with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
    base = list(pool.map(base_run, runs))
for plusargs, (verdict, seconds) in zip(runs, base):
    print(f"base  {run_name(plusargs):<16} {verdict:<14} {seconds:6.1f} s", flush=True)
broken = [run_name(plusargs) for plusargs, (verdict, _) in zip(runs, base) if verdict != "pass"]
if broken:
    stop(f"with no mutant on: {', '.join(broken)} (logs in {work / 'base'})")

# ----------------------------------------------------------------------------
# Each mutant until one run catches it
# ----------------------------------------------------------------------------


def judge(mutant):
    folder = work / "mutants" / mutant["name"]
    folder.mkdir(parents=True)
    unit = folder / pathlib.Path(UNIT).name
    unit.write_text(source.replace(mutant["original"], mutant["replacement"]))
    for plusargs in runs:
        verdict, _ = simulate(unit, plusargs, folder / f"{run_name(plusargs)}.log")
        if verdict != "pass":
            return verdict, run_name(plusargs)
    return "survived", ""


with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
    outcomes = list(pool.map(judge, mutants))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

rows = []
for mutant, (verdict, run) in zip(mutants, outcomes):
    state = "survived" if verdict == "survived" else ("BROKEN" if verdict == "no build" else "caught")
    detail = f"{run} ({verdict})" if run else ""
    rows.append((mutant, state))
    print(f"{mutant['name']:<5} {mutant['kind']:<8} {state:<9} {detail:<32} {mutant['label']}")

with open(work / "results.tsv", "w") as table:
    for (mutant, state), (verdict, run) in zip(rows, outcomes):
        table.write(f"{mutant['name']}\t{mutant['kind']}\t{state}\t{run}\t{verdict}\t{mutant['label']}\n")


def count(kind=None):
    chosen = [state for mutant, state in rows if kind in (None, mutant["kind"])]
    return sum(state == "caught" for state in chosen), len(chosen)


caught, total = count()
control, control_total = count("control")
data, data_total = count("data")
minutes = (time.monotonic() - start) / 60.0
print(f"info  {len(runs)} bench runs, {jobs} jobs, {minutes:.1f} min")

failures = []
unbuilt = [mutant["name"] for mutant, state in rows if state == "BROKEN"]
if unbuilt:
    failures.append(f"copies that did not build: {', '.join(unbuilt)}")
if caught < ALL_BAR * total:
    failures.append(f"below {ALL_BAR:.0%} of all")
if control < CONTROL_BAR * control_total:
    failures.append(f"below {CONTROL_BAR:.0%} of control")

verdict = "FAIL" if failures else "PASS"
print(f"UPDATE_MUTANTS {verdict} caught {caught} of {total}, control {control} of {control_total}, "
      f"data {data} of {data_total}" + (f" ({'; '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
