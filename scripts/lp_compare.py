#!/usr/bin/env python3
# Low-power engine against the late change

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    "tb/models/sg13g2_slgcp_1.v",
]
SHADOW = "tb_lp/lp_compare.sv"
BROKEN_TOP = "tb_lp/lp_compare_break.sv"
SWEEP = "tb_lp/lp_reset_sweep_tb.sv"
SWEEP_TOP = "lp_reset_sweep_tb"
REVISION = "designs/hutt_engine_lp.json"
REFERENCE = "designs/hutt_engine_eco.json"
REFERENCE_PREFIX = "lpref_"
BROKEN_PREFIX = "lpbroken_"

# A run may take this many times the bench's stated seconds, since two engines are simulated side by side
TIMEOUT_FACTOR = 10

# Faults of the self-test: the bench that runs each (the engine bench's first run or the reset sweep), and the pin
# at which it must be reported ("" for any pin, None where the run must pass)
FAULTS = [("data_bit", "bench", "res_data"), ("late_valid", "bench", "res_valid"), ("idle_data", "bench", None),
          ("reset_hold", "sweep", "")]

SUMMARY = re.compile(r"^LP_COMPARE SUMMARY cycles (\d+) fetch_req_addr (\d+) res_data (\d+)$")
DIFFERENCE = re.compile(r"^LP_COMPARE DIFF clk_core cycle (\d+) pin (\w+) revision (\w+) reference (\w+)$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def say(text):
    print(text, flush=True)


def load_design(path):
    """Return a design description, or None when it or one of its files is missing."""
    if not os.path.isfile(path):
        say(f"lp_compare: FAIL, {path} is missing")
        return None
    with open(path) as handle:
        design = json.load(handle)
    missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.isfile(name)]
    if missing:
        say(f"lp_compare: FAIL, {path} names {len(missing)} missing files, the first {missing[0]}"
            " (run make eco-src for the late change's sources)")
        return None
    return design


def prefixed_copy(files, folder, prefix, names=None):
    """Copy files into folder with the given module names (default: all defined there) prefixed."""
    os.makedirs(folder, exist_ok=True)
    if len({os.path.basename(path) for path in files}) != len(files):
        raise SystemExit(f"lp_compare: FAIL, two files of {folder} share a name")
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()
    if names is None:
        names = sorted({name for text in texts.values() for name in MODULE.findall(text)})
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in names) + r")\b")
    copies = []
    for path, text in texts.items():
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), text))
        copies.append(copy)
    return copies, names


def build(label, sources, top, work, threads, timeout):
    """Build a Verilator binary of the bench, and return its path or None."""
    folder = os.path.join(work, label)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Werror-MODDUP", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "--Mdir", folder, "-o", "bench", *sources]
    log_path = os.path.join(work, f"{label}_build.log")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        say(f"{label}: FAIL, verilator is not installed")
        return None
    except subprocess.TimeoutExpired:
        say(f"{label}: FAIL, the build did not finish in {timeout} s")
        return None
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = os.path.join(folder, "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        for line in [line for line in result.stderr.splitlines() if line.startswith("%Error")][:10]:
            say(f"{label}: {line}")
        say(f"{label}: FAIL, the build stopped, see {log_path}")
        return None
    say(f"{label}: built {len(sources)} files in {time.time() - start:.0f} s")
    return binary


def run(binary, arguments, name, log_path, timeout):
    """Run a bench from the project root and return what it showed."""
    command = [binary, *arguments]
    outcome = {"name": name, "summary": None, "difference": None, "bench": None, "problems": []}
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        outcome["problems"].append(f"no end in {timeout} s")
        result = None
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    if result is not None and result.returncode != 0:
        outcome["problems"].append(f"exit code {result.returncode}")

    # Read the comparator's and the bench's verdicts
    for line in output.splitlines():
        line = line.strip()
        if line.startswith("LP_COMPARE"):
            summary = SUMMARY.match(line)
            difference = DIFFERENCE.match(line)
            if summary:
                outcome["summary"] = tuple(int(value) for value in summary.groups())
            elif difference:
                outcome["difference"] = difference.groups()
            else:
                outcome["problems"].append(f"unread line '{line}'")
        elif line in ("BENCH PASS", "BENCH FAIL") and outcome["bench"] != "BENCH FAIL":
            outcome["bench"] = line
        elif line.startswith("%Error") or line.startswith("%Fatal"):
            outcome["problems"].append(line)
    if outcome["summary"] is None:
        outcome["problems"].append("no comparator summary")
    return outcome


def passed(outcome):
    return (outcome["summary"] is not None and outcome["difference"] is None and not outcome["problems"]
            and outcome["bench"] == "BENCH PASS" and outcome["summary"][0] > 0 and outcome["summary"][2] > 0)


def describe(outcome):
    text = outcome["name"] + ": "
    if outcome["summary"]:
        cycles, addresses, results = outcome["summary"]
        text += f"{cycles} cycles, {addresses} fetch addresses and {results} results compared"
    if outcome["difference"]:
        cycle, pin, revision, reference = outcome["difference"]
        text += f", first difference at clk_core cycle {cycle} on {pin}: revision {revision}, reference {reference}"
    text += f", {outcome['bench'] or 'no bench verdict'}"
    if outcome["problems"]:
        text += ", " + ", ".join(outcome["problems"])
    return text


def bench_runs(design):
    """Return each engine bench run as sign-off gives it: name and bench arguments."""
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    return [(",".join(argument.lstrip("+") for argument in plusargs.split()),
             ["+verilator+seed+1", *plusargs.split(), period]) for plusargs in design["bench"]["plusargs"]]


def run_all(jobs, work, timeout, runs):
    """Run (binary, name, arguments) entries in parallel and return the outcomes in order."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, binary, arguments, name, os.path.join(work, f"run.{name}.log"), timeout)
                   for binary, name, arguments in runs]
        return [future.result() for future in futures]


def build_both(label, revision_files, extra, arguments, design, reference_files):
    """Build the engine bench and the reset sweep with the given revision files, beside the reference."""
    sources = [*MODELS, *revision_files, *extra, *reference_files, SHADOW]
    timeout = 30 * TIMEOUT_FACTOR * design["bench"]["seconds"]
    bench = build(label, [*sources, *design["bench"]["files"]], design["bench"]["top"], arguments.work,
                  arguments.jobs, timeout)
    sweep = build(f"{label}_sweep", [*sources, SWEEP], SWEEP_TOP, arguments.work, arguments.jobs, timeout)
    return bench, sweep


def check(arguments, revision, reference_files):
    """Compare the revision with the reference on every engine bench run and on the reset sweep."""
    bench, sweep = build_both("compare", revision["files"], [], arguments, revision, reference_files)
    if bench is None or sweep is None:
        return False
    runs = [(bench, name, run_arguments) for name, run_arguments in bench_runs(revision)]
    runs.append((sweep, "reset_sweep", ["+verilator+seed+1"]))
    outcomes = run_all(arguments.jobs, arguments.work, TIMEOUT_FACTOR * revision["bench"]["seconds"], runs)

    good = True
    totals = [0, 0, 0]
    for outcome in outcomes:
        good &= passed(outcome)
        say(("PASS  " if passed(outcome) else "FAIL  ") + describe(outcome))
        if outcome["summary"]:
            totals = [total + value for total, value in zip(totals, outcome["summary"])]
    say(f"lp_compare: {len(outcomes)} runs, {totals[0]} cycles, {totals[1]} fetch addresses and {totals[2]} results"
        " compared in all")
    with open(os.path.join(arguments.work, "summary.json"), "w") as handle:
        json.dump(outcomes, handle, indent=1)
    return good


def selftest(arguments, revision, reference_files):
    """Break a copy of the revision at its pins and expect each fault to be found, or passed where it is hidden."""
    folder = os.path.join(arguments.work, "broken_source")
    copies, _ = prefixed_copy(revision["files"], folder, BROKEN_PREFIX, names=["hutt_engine"])
    renamed = [copy for copy in copies if re.search(r"^\s*module\s+" + BROKEN_PREFIX + r"hutt_engine\b",
                                                   open(copy).read(), re.MULTILINE)]
    if len(renamed) != 1:
        say(f"selftest: FAIL, {len(renamed)} files of the revision define hutt_engine, expected one")
        return False
    bench, sweep = build_both("broken", copies, [BROKEN_TOP], arguments, revision, reference_files)
    if bench is None or sweep is None:
        return False

    # Run each fault on the first engine bench run or on the reset sweep
    name, first = bench_runs(revision)[0]
    runs = []
    for fault, where, _ in FAULTS:
        if where == "sweep":
            runs.append((sweep, f"selftest.{fault}", ["+verilator+seed+1", f"+lp_fault={fault}"]))
        else:
            runs.append((bench, f"selftest.{fault}", [*first[:-1], f"+lp_fault={fault}", first[-1]]))
    outcomes = run_all(arguments.jobs, arguments.work, TIMEOUT_FACTOR * revision["bench"]["seconds"], runs)

    good = True
    for (fault, where, pin), outcome in zip(FAULTS, outcomes):
        say(f"selftest {fault} on {name if where == 'bench' else 'the reset sweep'}: " + describe(outcome))
        if pin is None:
            expected = passed(outcome)
            say(f"selftest {fault}: data changed where no valid qualifies it "
                f"{'passes, as expected' if expected else 'does NOT pass'}")
        else:
            difference = outcome["difference"]
            expected = difference is not None and pin in ("", difference[1])
            place = f"at {pin}" if pin else "at a valid pin"
            say(f"selftest {fault}: {'fails ' + place + ', as expected' if expected else 'does NOT fail ' + place}")
        good &= expected
    return good


def main():
    parser = argparse.ArgumentParser(description="Compare the low-power engine's pins with the late change's engine "
                                     "cycle for cycle on every engine bench run and on a reset sweep.")
    parser.add_argument("--design", default=REVISION, help="the revision's design description")
    parser.add_argument("--work", default="build/own_checks/lp_compare")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and parallel runs")
    parser.add_argument("--selftest", action="store_true", help="break a copy of the revision and expect a failure")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(arguments.work, exist_ok=True)

    revision = load_design(arguments.design)
    reference = load_design(REFERENCE)
    if revision is None or reference is None:
        say(f"lp_compare: {'selftest' if arguments.selftest else 'check'} FAIL")
        return 1

    # Rename every module of the late change's engine, so that it stands beside the revision
    reference_files, names = prefixed_copy(reference["files"], os.path.join(arguments.work, "reference"),
                                           REFERENCE_PREFIX)
    say(f"lp_compare: reference of {len(reference_files)} files, {len(names)} modules renamed {REFERENCE_PREFIX}*")

    if arguments.selftest:
        good = selftest(arguments, revision, reference_files)
        say(f"lp_compare: selftest {'PASS' if good else 'FAIL'}")
    else:
        good = check(arguments, revision, reference_files)
        say(f"lp_compare: check {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
