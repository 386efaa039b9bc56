#!/usr/bin/env python3
# Second base against the late change's top: report stream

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
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in (
        "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    )
] + ["tb/models/sg13g2_slgcp_1.v"]
MONITOR = "tb_bd2/bd2_report_monitor.sv"
CANDIDATE = "designs/hutt_bd2.json"
REFERENCE = "designs/hutt_bd_eco.json"

# The validator of the broken copy, and the report field that the self-test changes in it
VALIDATOR = "rtl_bd2/bd_validator.sv"
FIELD = ("remainder_common, decode_subframe, remainder_result[37:28]",
         "remainder_common, decode_subframe ^ 4'd1, remainder_result[37:28]")

# A run may take this many times the bench's stated seconds
TIMEOUT_FACTOR = 10

BEAT = re.compile(r"^BD2_BEAT (\d+) ([0-9a-fA-FxXzZ]{16}) ([01xz])$")
SUMMARY = re.compile(r"^BD2_MONITOR cycles (\d+) beats (\d+)$")


def say(text):
    print(text, flush=True)


def load_design(path):
    """Return a design description, or None when it or one of its files is missing."""
    if not os.path.isfile(path):
        say(f"bd2_compare: FAIL, {path} is missing")
        return None
    with open(path) as handle:
        design = json.load(handle)
    missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.isfile(name)]
    if missing:
        say(f"bd2_compare: FAIL, {path} names {len(missing)} missing files, the first {missing[0]}"
            " (make eco-src writes the late change's sources and bench)")
        return None
    return design


def build(label, files, design, work, threads):
    """Build the locked bench with the monitor on the given RTL, and return the binary or None."""
    folder = os.path.join(work, label)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    sources = [*MODELS, *files, *design["bench"]["files"], MONITOR]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Werror-MODDUP", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", folder, "-o", "bench", *sources]
    log_path = os.path.join(work, f"{label}_build.log")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except FileNotFoundError:
        say(f"{label}: FAIL, verilator is not installed")
        return None
    except subprocess.TimeoutExpired:
        say(f"{label}: FAIL, the build did not finish in an hour")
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


def bench_runs(design):
    """Return each bench run as sign-off gives it: name and bench arguments."""
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    return [(",".join(argument.lstrip("+") for argument in plusargs.split()),
             ["+verilator+seed+1", *plusargs.split(), period]) for plusargs in design["bench"]["plusargs"]]


def run(binary, arguments, log_path, timeout):
    """Run the bench from the project root and return its beats, cycles, verdict and problems."""
    outcome = {"beats": [], "cycles": None, "count": None, "bench": None, "problems": []}
    command = [binary, *arguments]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        if result.returncode != 0:
            outcome["problems"].append(f"exit code {result.returncode}")
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        outcome["problems"].append(f"no end in {timeout} s")
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)

    for line in output.splitlines():
        line = line.strip()
        beat = BEAT.match(line)
        summary = SUMMARY.match(line)
        if beat:
            outcome["beats"].append((int(beat.group(1)), beat.group(2).lower(), beat.group(3)))
        elif summary:
            outcome["cycles"] = int(summary.group(1))
            outcome["count"] = int(summary.group(2))
        elif line.startswith("BD2_"):
            outcome["problems"].append(f"unread line '{line}'")
        elif line in ("BENCH PASS", "BENCH FAIL") or line.startswith("BENCH FAIL "):
            if outcome["bench"] != "BENCH FAIL":
                outcome["bench"] = "BENCH PASS" if line == "BENCH PASS" else "BENCH FAIL"
        elif line.startswith("%Error") or line.startswith("%Fatal"):
            outcome["problems"].append(line)
    if outcome["cycles"] is None:
        outcome["problems"].append("no monitor summary")
    elif outcome["count"] != len(outcome["beats"]):
        outcome["problems"].append(f"monitor counted {outcome['count']} beats but printed {len(outcome['beats'])}")
    return outcome


def compare(candidate, reference):
    """Compare two beat lists and return the verdict: order and content, then cycles."""
    words = [(data, last) for _, data, last in candidate]
    expected = [(data, last) for _, data, last in reference]
    verdict = {"content": True, "order": True, "first": None, "shifts": []}
    if words != expected:
        if sorted(words) == sorted(expected):
            verdict["order"] = False
        else:
            verdict["content"] = False
        for index in range(max(len(words), len(expected))):
            mine = words[index] if index < len(words) else None
            theirs = expected[index] if index < len(expected) else None
            if mine != theirs:
                verdict["first"] = (index, mine, theirs)
                break
        return verdict
    for index, (beat, other) in enumerate(zip(candidate, reference)):
        if beat[0] != other[0]:
            verdict["shifts"].append((index, beat[0], other[0], beat[1], beat[2]))
    return verdict


def show(word):
    return "none" if word is None else f"{word[0]} tlast {word[1]}"


def judge(name, candidate, reference, strict):
    """Print one run's comparison and return whether it passed."""
    problems = [f"hutt_bd2 {text}" for text in candidate["problems"]]
    problems += [f"late change {text}" for text in reference["problems"]]
    verdict = compare(candidate["beats"], reference["beats"])
    good = not problems and verdict["content"] and verdict["order"]
    good &= candidate["bench"] == "BENCH PASS" and reference["bench"] == "BENCH PASS"
    good &= len(reference["beats"]) > 0
    if strict and verdict["shifts"]:
        good = False

    text = (f"{name}: {len(candidate['beats'])} beats of hutt_bd2 against {len(reference['beats'])} of the late "
            f"change over {candidate['cycles']} and {reference['cycles']} cycles")
    if not verdict["content"] or not verdict["order"]:
        index, mine, theirs = verdict["first"]
        what = "content" if not verdict["content"] else "order"
        text += f", {what} differs from beat {index}: hutt_bd2 {show(mine)}, late change {show(theirs)}"
    elif verdict["shifts"]:
        count = len(verdict["shifts"])
        text += f", same words in the same order, {count} beat{'s' if count > 1 else ''} in another cycle"
    else:
        text += ", same words in the same order and cycles"
    text += f", {candidate['bench'] or 'no verdict'} and {reference['bench'] or 'no verdict'}"
    if problems:
        text += ", " + ", ".join(problems)
    say(("PASS  " if good else "FAIL  ") + text)
    for index, mine, theirs, data, last in verdict["shifts"][:20]:
        say(f"SHIFT {name}: beat {index} ({data} tlast {last}) leaves at cycle {mine} in hutt_bd2 and {theirs}"
            " in the late change")
    if len(verdict["shifts"]) > 20:
        say(f"SHIFT {name}: {len(verdict['shifts']) - 20} more beats in another cycle")
    return good, verdict


def run_pairs(jobs, work, timeout, pairs):
    """Run (name, candidate binary, reference binary, candidate arguments, reference arguments) in parallel."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = []
        for name, candidate, reference, candidate_arguments, reference_arguments in pairs:
            futures.append((
                pool.submit(run, candidate, candidate_arguments, os.path.join(work, f"run.{name}.hutt_bd2.log"),
                            timeout),
                pool.submit(run, reference, reference_arguments, os.path.join(work, f"run.{name}.reference.log"),
                            timeout)))
        flat = [future for pair in futures for future in pair]
        for count, _ in enumerate(concurrent.futures.as_completed(flat), 1):
            if count % 2 == 0 or count == len(flat):
                say(f"bd2_compare: {count} of {len(flat)} simulations done")
        return [(first.result(), second.result()) for first, second in futures]


def write_beats(work, name, outcome, side):
    with open(os.path.join(work, f"beats.{name}.{side}.txt"), "w") as handle:
        for cycle, data, last in outcome["beats"]:
            handle.write(f"{cycle} {data} {last}\n")


def check(arguments, candidate, reference):
    """Compare the report streams on every bench run of the second base."""
    candidate_binary = build("hutt_bd2", candidate["files"], candidate, arguments.work, arguments.jobs)
    reference_binary = build("reference", reference["files"], reference, arguments.work, arguments.jobs)
    if candidate_binary is None or reference_binary is None:
        return False
    runs = bench_runs(candidate)
    pairs = [(name, candidate_binary, reference_binary, run_arguments, run_arguments) for name, run_arguments in runs]
    outcomes = run_pairs(arguments.jobs, arguments.work, TIMEOUT_FACTOR * candidate["bench"]["seconds"], pairs)

    good = True
    totals = {"beats": 0, "cycles": 0, "shifts": 0, "reports": 0, "summaries": 0}
    record = []
    for (name, _), (mine, theirs) in zip(runs, outcomes):
        passed, verdict = judge(name, mine, theirs, not arguments.allow_shifts)
        good &= passed
        write_beats(arguments.work, name, mine, "hutt_bd2")
        write_beats(arguments.work, name, theirs, "reference")
        totals["beats"] += len(mine["beats"])
        totals["cycles"] += mine["cycles"] or 0
        totals["shifts"] += len(verdict["shifts"])
        totals["summaries"] += sum(1 for beat in mine["beats"] if beat[2] == "1")
        record.append({"run": name, "passed": passed, "beats": len(mine["beats"]), "cycles": mine["cycles"],
                       "reference_beats": len(theirs["beats"]), "reference_cycles": theirs["cycles"],
                       "shifts": verdict["shifts"], "first_difference": verdict["first"],
                       "bench": [mine["bench"], theirs["bench"]]})
    totals["reports"] = totals["beats"] - totals["summaries"]
    with open(os.path.join(arguments.work, "summary.json"), "w") as handle:
        json.dump({"totals": totals, "runs": record}, handle, indent=1)
    say(f"bd2_compare: {len(runs)} runs, {totals['cycles']} cycles, {totals['beats']} beats compared "
        f"({totals['reports']} reports, {totals['summaries']} summaries), {totals['shifts']} in another cycle")
    return good


def broken_copy(work):
    """Copy the validator with one report field changed, and return its path or None."""
    with open(VALIDATOR) as handle:
        text = handle.read()
    if text.count(FIELD[0]) != 1:
        say(f"selftest: FAIL, the report field of {VALIDATOR} is not where the self-test expects it")
        return None
    folder = os.path.join(work, "broken_source")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(VALIDATOR))
    with open(path, "w") as handle:
        handle.write(text.replace(FIELD[0], FIELD[1]))
    say(f"selftest: {path} reports the subframe number with bit 0 inverted")
    return path


def selftest(arguments, candidate, reference):
    """Expect a failure from a broken validator, and from a late and a swapped beat, on the first bench run."""
    copy = broken_copy(arguments.work)
    if copy is None:
        return False
    broken_files = [copy if name == VALIDATOR else name for name in candidate["files"]]
    broken_binary = build("broken", broken_files, candidate, arguments.work, arguments.jobs)
    candidate_binary = build("hutt_bd2", candidate["files"], candidate, arguments.work, arguments.jobs)
    reference_binary = build("reference", reference["files"], reference, arguments.work, arguments.jobs)
    if broken_binary is None or candidate_binary is None or reference_binary is None:
        return False

    # Each fault on the first bench run: the binary and arguments of the second base's side, and what must fail
    name, first = bench_runs(candidate)[0]
    faults = [
        ("report_field", broken_binary, first, "content"),
        ("late_beat", candidate_binary, [*first[:-1], "+bd2_late_beat=5", first[-1]], "shift"),
        ("swapped_beats", candidate_binary, [*first[:-1], "+bd2_swap_beat=5", first[-1]], "order"),
    ]
    pairs = [(f"selftest.{fault}", binary, reference_binary, run_arguments, first)
             for fault, binary, run_arguments, _ in faults]
    outcomes = run_pairs(arguments.jobs, arguments.work, TIMEOUT_FACTOR * candidate["bench"]["seconds"], pairs)

    good = True
    for (fault, _, _, expected), (mine, theirs) in zip(faults, outcomes):
        passed, verdict = judge(f"selftest {fault} on {name}", mine, theirs, strict=True)
        if expected == "content":
            seen = not verdict["content"]
        elif expected == "order":
            seen = verdict["content"] and not verdict["order"]
        else:
            seen = verdict["content"] and verdict["order"] and len(verdict["shifts"]) > 0
        found = seen and not passed
        verdict_text = f"fails on {expected}, as expected" if found else f"does NOT fail on {expected}"
        say(f"selftest {fault}: {verdict_text}")
        good &= found
    return good


def main():
    parser = argparse.ArgumentParser(description="Compare the report stream of the second base with the late "
                                     "change's top on every top bench run.")
    parser.add_argument("--work", default="build/bd2_verify/compare")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and parallel runs")
    parser.add_argument("--allow-shifts", action="store_true",
                        help="list beats that leave in another cycle without failing, for a case that the "
                        "specification states")
    parser.add_argument("--selftest", action="store_true", help="break a copy of the validator and expect a failure")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if arguments.selftest:
        arguments.work = os.path.join(arguments.work, "selftest")
    os.makedirs(arguments.work, exist_ok=True)

    candidate = load_design(CANDIDATE)
    reference = load_design(REFERENCE)
    if candidate is None or reference is None:
        say(f"bd2_compare: {'selftest' if arguments.selftest else 'check'} FAIL")
        return 1
    shared = candidate["bench"]["files"] == reference["bench"]["files"]
    if not shared or candidate["bench"]["top"] != reference["bench"]["top"]:
        say("bd2_compare: FAIL, the two designs do not share one bench")
        return 1
    say(f"bd2_compare: hutt_bd2 ({len(candidate['files'])} RTL files) against the late change's top "
        f"({len(reference['files'])} files) on {', '.join(candidate['bench']['files'])}")

    if arguments.selftest:
        good = selftest(arguments, candidate, reference)
        say(f"bd2_compare: selftest {'PASS' if good else 'FAIL'}")
    else:
        good = check(arguments, candidate, reference)
        say(f"bd2_compare: check {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
