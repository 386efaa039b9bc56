#!/usr/bin/env python3
# Reset tests of the second base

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
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in (
        "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    )
]
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
CLOCK_GATE_MODEL = "tb/models/sg13g2_slgcp_1.v"
BENCH = "tb_bd2/bd2_reset_tb.sv"
BENCH_TOP = "bd2_reset_tb"
DESIGN = "designs/hutt_bd2.json"
CASES = "build/eco/src/tests/cases/top"

TESTS = ["power", "core", "fabric", "both", "sweep_write", "sweep_copy", "sweep_count"]

# Start states of the RTL runs: Verilator's random initial values from three seeds, and all ones
RTL_STARTS = [("random1", ["+verilator+seed+1", "+verilator+rand+reset+2"], 1),
              ("random2", ["+verilator+seed+2", "+verilator+rand+reset+2"], 2),
              ("random3", ["+verilator+seed+3", "+verilator+rand+reset+2"], 3),
              ("ones", ["+verilator+rand+reset+1"], 1)]

# The netlist runs start from unknown values in Icarus, with the bench's seed picking the order of release
NETLIST_SEEDS = [1, 2, 3]

# Flop output delay of the netlist runs in ns. The kit's models have no delay without timing annotation, so a flop on
# a shallow branch of a built clock tree would change before a flop on a deeper branch has taken its clock edge.
Q_DELAY_NS = 0.1

# Seconds that one run may take, in Verilator and in Icarus
RTL_TIMEOUT = 300
NETLIST_TIMEOUT = 3600

# Broken copies of the self-test
def remove_engine_release(text):
    """Drive each engine's reset pin straight from the top's reset, without the release register."""
    return text.replace("assign engine_rst_n = test_mode ? rst_n : release_engine;", "assign engine_rst_n = rst_n;")


def add_fabric_release(text):
    """Hold the fabric logic in reset one clk_fabric edge longer, through a release register."""
    header, body = text.split(");\n", 1)
    register = ("\n  logic fabric_reset_held;\n\n"
                "  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin\n"
                "    if (!ahb_hresetn) begin\n"
                "      fabric_reset_held <= 1'b0;\n"
                "    end else begin\n"
                "      fabric_reset_held <= 1'b1;\n"
                "    end\n"
                "  end\n")
    return header + ");\n" + register + body.replace("ahb_hresetn", "fabric_reset_held")


def unreset_fetch_ready(text):
    """Take the fetch ready to each engine out of the core reset, as sign-off's surviving mutant does for engine 3."""
    text = text.replace("      fetch_req_ready <= 1'b0;\n", "").replace("      fetch_req_ready <= request_pop;\n", "")
    return text.replace("  always_ff @(posedge clk) begin\n    cand_data <= dispatch_data;\n",
                        "  always_ff @(posedge clk) begin\n    fetch_req_ready <= request_pop;\n"
                        "    cand_data <= dispatch_data;\n")


# Faults of the self-test: the file that a broken copy replaces, how the copy changes it, the failure that the bench
# must print and the test that shows it
RTL_FAULTS = [
    ("engine_release_removed", "rtl_bd2/bd_engine_port.sv", remove_engine_release, r"engine reset pins", "power"),
    ("fabric_release_register", "rtl/bd_regs.sv", add_fabric_release,
     r"first cycle after the fabric reset|register 0b4 reads", "power"),
    ("fetch_ready_not_reset", "rtl_bd2/bd_engine_port.sv", unreset_fetch_ready, r"pin moves an item", "core"),
]

# The netlist fault: the release register whose reset pin a broken copy ties high, and the failure
NETLIST_FAULT = ("engine_2_release_not_reset", r"u_engine_port_2/release_engine_reg", r"engine reset pins")

RESULT = re.compile(r"^bd2_reset: FIGURE subframes_checked (\d+) aborted (\d+) engine_samples (\d+) "
                    r"copies_timed (\d+) copy_worst_ns ([\d.]+)$")


def say(text):
    print(text, flush=True)


def load_design():
    """Return hutt_bd2's design description, or None when a file that the runs need is missing."""
    with open(DESIGN) as handle:
        design = json.load(handle)
    missing = [name for name in design["files"] + SRAM_MODELS + CELL_MODELS + [BENCH, CLOCK_GATE_MODEL]
               if not os.path.isfile(name)]
    if not os.path.isdir(CASES):
        missing.append(CASES)
    if missing:
        say(f"bd2_resets: FAIL, {missing[0]} is missing (make eco-src writes the cases)")
        return None
    return design


def command_log(command, log_path, timeout):
    """Run a command, keep its output, and return the output or None when it failed."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        say(f"bd2_resets: FAIL, {command[0]} is not installed")
        return None
    except subprocess.TimeoutExpired:
        say(f"bd2_resets: FAIL, {command[0]} did not finish in {timeout} s, see {log_path}")
        return None
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if "rror" in line and "sorry" not in line]
        for line in errors[:10]:
            say(f"bd2_resets: {line}")
        say(f"bd2_resets: FAIL, {command[0]} stopped, see {log_path}")
        return None
    return result.stdout + result.stderr


def build_rtl(label, files, work, threads):
    """Build the bench on RTL with Verilator, and return the binary or None."""
    folder = os.path.join(work, label)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", BENCH_TOP, "--Mdir", folder,
               "-o", "bench", *SRAM_MODELS, CLOCK_GATE_MODEL, *files, BENCH]
    start = time.time()
    if command_log(command, os.path.join(work, f"{label}_build.log"), 3600) is None:
        return None
    say(f"{label}: built {len(files)} RTL files with Verilator in {time.time() - start:.0f} s")
    return [os.path.join(folder, "bench")]


def netlist_sources(netlist, design):
    """Return the files of a netlist run: the netlist, and the RTL of every module that it leaves out."""
    with open(netlist) as handle:
        text = handle.read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    rtl = []
    for name in design["files"]:
        with open(name) as handle:
            modules = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
        if not modules & defined:
            rtl.append(name)
    probe = re.search(r"^\s*wire\s+settings_valid\s*;", text, re.MULTILINE) is not None
    return rtl, sorted(defined), probe


def write_cell_models(work, q_delay):
    """Write the kit's cell models with a delay on every flop output, and return the file or None."""
    if not q_delay:
        return CELL_MODELS[0]
    with open(CELL_MODELS[0]) as handle:
        text = handle.read()
    patched = 0

    def delay_outputs(match):
        nonlocal patched
        body = match.group(0)
        if "ihp_dff" not in body:
            return body
        patched += 1
        return re.sub(r"\bbuf\s*\((Q|Q_N),", lambda found: f"buf #({q_delay}) ({found.group(1)},", body)

    text = re.sub(r"\bmodule\s+\w+.*?\bendmodule", delay_outputs, text, flags=re.S)
    if patched == 0:
        say(f"bd2_resets: FAIL, no flop model in {CELL_MODELS[0]} took the Q delay")
        return None
    path = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    with open(path, "w") as handle:
        handle.write(text)
    say(f"bd2_resets: Q delay of {q_delay} ns on {patched} flop models")
    return path


def build_netlist(label, netlist, design, work, q_delay):
    """Compile the bench on a netlist with the engine's RTL under it, and return the command or None."""
    if not os.path.isfile(netlist):
        say(f"{label}: FAIL, the netlist {netlist} is missing")
        return None
    rtl, defined, probe = netlist_sources(netlist, design)
    if "hutt_bd" not in defined or "hutt_engine" in defined:
        say(f"{label}: FAIL, {netlist} must define hutt_bd and leave hutt_engine to the RTL")
        return None
    if not probe:
        say(f"{label}: FAIL, {netlist} has no net settings_valid, where the bench times the settings copy")
        return None
    os.makedirs(work, exist_ok=True)
    cells = write_cell_models(work, q_delay)
    if cells is None:
        return None
    binary = os.path.join(work, f"{label}.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DBD2_COPY_VALID=dut.settings_valid", "-s", BENCH_TOP,
               "-o", binary, BENCH, netlist, *rtl, cells, *CELL_MODELS[1:], *SRAM_MODELS]
    start = time.time()
    if command_log(command, os.path.join(work, f"{label}_compile.log"), 3600) is None:
        return None
    engine = sorted({os.path.dirname(name) for name in rtl})
    say(f"{label}: compiled {netlist} with {len(rtl)} RTL files from {', '.join(engine)} in Icarus in "
        f"{time.time() - start:.0f} s")
    return ["vvp", "-n", binary]


def run(command, name, log_path, timeout):
    """Run one test, echo its verdict lines, and return its outcome."""
    outcome = {"name": name, "verdict": None, "failures": [], "figures": None, "seconds": 0.0}
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        outcome["failures"].append(f"no end in {timeout} s")
    outcome["seconds"] = time.time() - start
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    for line in output.splitlines():
        line = line.strip()
        figures = RESULT.match(line)
        if figures:
            outcome["figures"] = [float(value) for value in figures.groups()]
        elif line == "bd2_reset: PASS":
            outcome["verdict"] = "PASS"
        elif line.startswith("bd2_reset: FAIL"):
            outcome["verdict"] = "FAIL"
            outcome["failures"].append(line[len("bd2_reset: "):])
        elif line.startswith("%Error") or line.startswith("%Fatal"):
            outcome["failures"].append(line)
    if outcome["verdict"] is None:
        outcome["failures"].append("no verdict")
    return outcome


def passed(outcome):
    return outcome["verdict"] == "PASS" and not outcome["failures"] and outcome["figures"] is not None


def describe(outcome):
    text = f"{outcome['name']}: "
    if outcome["figures"]:
        checked, aborted, samples, copies, worst = outcome["figures"]
        text += (f"{checked:.0f} subframes checked, {aborted:.0f} aborted summaries, {copies:.0f} settings copies "
                 f"timed (worst {worst:.1f} ns), {samples:.0f} cycles of engine pins checked")
    else:
        text += "no figures"
    text += f", {outcome['seconds']:.0f} s"
    if outcome["failures"]:
        text += ", " + "; ".join(outcome["failures"][:3])
    return text


def run_all(jobs, work, runs, timeout):
    """Run (command, name) entries in parallel, say each verdict as it comes, and return the outcomes in order."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, command, name, os.path.join(work, f"run.{name}.log"), timeout)
                   for command, name in runs]
        for count, future in enumerate(concurrent.futures.as_completed(futures), 1):
            outcome = future.result()
            say(f"bd2_resets: {count} of {len(futures)} done, {outcome['name']} "
                f"{'passed' if passed(outcome) else 'FAILED'} in {outcome['seconds']:.0f} s")
        return [future.result() for future in futures]


def rtl_runs(binary, tests):
    return [([*binary, *start, f"+test={test}", f"+seed={seed}"], f"rtl.{test}.{label}")
            for test in tests for label, start, seed in RTL_STARTS]


def netlist_runs(command, tests, label):
    return [([*command, f"+test={test}", f"+seed={seed}"], f"{label}.{test}.seed{seed}")
            for test in tests for seed in NETLIST_SEEDS]


def check(arguments, design):
    """Run every test on the RTL or on the netlist, and print one line for each run."""
    if arguments.netlist:
        command = build_netlist("netlist", arguments.netlist, design, arguments.work, arguments.q_delay)
        if command is None:
            return False
        runs = netlist_runs(command, arguments.tests, "netlist")
        timeout = NETLIST_TIMEOUT
    else:
        binary = build_rtl("rtl", design["files"], arguments.work, arguments.jobs)
        if binary is None:
            return False
        runs = rtl_runs(binary, arguments.tests)
        timeout = RTL_TIMEOUT
    say(f"bd2_resets: {len(runs)} runs of {len(arguments.tests)} tests, {arguments.jobs} at a time")
    outcomes = run_all(arguments.jobs, arguments.work, runs, timeout)

    good = True
    totals = [0.0, 0.0, 0.0, 0.0]
    worst = 0.0
    for outcome in outcomes:
        good &= passed(outcome)
        say(("PASS  " if passed(outcome) else "FAIL  ") + describe(outcome))
        if outcome["figures"]:
            totals = [total + value for total, value in zip(totals, outcome["figures"][:4])]
            worst = max(worst, outcome["figures"][4])
    say(f"bd2_resets: {len(outcomes)} runs, {sum(passed(outcome) for outcome in outcomes)} passed, "
        f"{totals[0]:.0f} subframes checked, {totals[1]:.0f} aborted summaries, {totals[3]:.0f} settings copies "
        f"timed (worst {worst:.1f} ns), {totals[2]:.0f} cycles of engine pins checked")
    with open(os.path.join(arguments.work, "summary.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "runs": outcomes}, handle, indent=1)
    return good


def broken_file(work, fault, path, change):
    """Copy one RTL file with a fault in it, and return the copy or None."""
    with open(path) as handle:
        text = handle.read()
    broken = change(text)
    if broken == text:
        say(f"selftest {fault}: FAIL, {path} does not hold the text that the fault changes")
        return None
    text = broken
    folder = os.path.join(work, f"{fault}_source")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def broken_netlist(work, netlist, instance):
    """Copy the netlist with the reset pin of one engine's release register tied high, and return the copy."""
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\\" + re.escape(instance) + r"\s+\(.*?\.RESET_B\()([^()]*?)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b1" + match.group(3), text, count=1)
    if count != 1:
        say(f"selftest: FAIL, no reset pin of {instance} in {netlist}")
        return None
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "netlist_broken.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def selftest(arguments, design):
    """Break copies of the RTL and of the netlist and expect the power-up test to name each fault."""
    runs = []
    expectations = []
    for fault, path, change, expectation, test in RTL_FAULTS:
        copy = broken_file(arguments.work, fault, path, change)
        if copy is None:
            return False
        files = [copy if name == path else name for name in design["files"]]
        binary = build_rtl(fault, files, arguments.work, arguments.jobs)
        if binary is None:
            return False
        runs.append(([*binary, *RTL_STARTS[0][1], f"+test={test}", "+seed=1"], f"selftest.{fault}"))
        expectations.append((fault, expectation))
    if arguments.netlist:
        fault, instance, expectation = NETLIST_FAULT
        copy = broken_netlist(arguments.work, arguments.netlist, instance)
        if copy is None:
            return False
        command = build_netlist(fault, copy, design, arguments.work, arguments.q_delay)
        if command is None:
            return False
        runs.append(([*command, "+test=power", "+seed=1"], f"selftest.{fault}"))
        expectations.append((fault, expectation))
    outcomes = run_all(arguments.jobs, arguments.work, runs, NETLIST_TIMEOUT)

    good = True
    for (fault, expectation), outcome in zip(expectations, outcomes):
        matched = [line for line in outcome["failures"] if re.search(expectation, line)]
        found = outcome["verdict"] == "FAIL" and bool(matched)
        say(f"selftest {fault}: " + describe(outcome))
        say(f"selftest {fault}: {'fails, as expected' if found else 'does NOT fail as expected'}")
        good &= found
    return good


def main():
    parser = argparse.ArgumentParser(description="Reset tests of the second base on its RTL, from random start "
                                     "states in Verilator, or on a netlist, from unknown values in Icarus.")
    parser.add_argument("--netlist", help="top netlist, run with the engine's RTL under it")
    parser.add_argument("--tests", default=",".join(TESTS), help="tests to run, with commas between them")
    parser.add_argument("--work", help="scratch folder (default build/bd2_verify/resets_rtl or resets_netlist)")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and parallel runs")
    parser.add_argument("--selftest", action="store_true", help="break copies of the design and expect failures")
    parser.add_argument("--no-q-delay", action="store_true", help="use the kit's flop models without a Q delay")
    arguments = parser.parse_args()
    arguments.q_delay = 0 if arguments.no_q_delay else Q_DELAY_NS
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    arguments.tests = [test for test in arguments.tests.split(",") if test]
    unknown = [test for test in arguments.tests if test not in TESTS]
    if unknown:
        parser.error(f"unknown test {unknown[0]}")
    if arguments.work is None:
        side = "netlist" if arguments.netlist else "rtl"
        arguments.work = os.path.join("build", "bd2_verify", f"resets_{side}" + ("_selftest" if arguments.selftest
                                                                               else ""))
    os.makedirs(arguments.work, exist_ok=True)

    design = load_design()
    if design is None:
        return 1
    if arguments.selftest:
        good = selftest(arguments, design)
        say(f"bd2_resets: selftest {'PASS' if good else 'FAIL'}")
    else:
        good = check(arguments, design)
        say(f"bd2_resets: check {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
