#!/usr/bin/env python3
# Flat timing runs

import argparse
import json
import os
import re
import subprocess
import sys
import time

ENGINES = ["u_engine_0", "u_engine_1", "u_engine_2", "u_engine_3"]
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
CLASSES = ["overall", "top", "inputs", "outputs"] + [f"{engine} inside" for engine in ENGINES] \
    + [f"top to {engine}" for engine in ENGINES] + [f"{engine} to top" for engine in ENGINES]
TOP_CLASSES = ["top", "inputs", "outputs"] + [f"top to {engine}" for engine in ENGINES] \
    + [f"{engine} to top" for engine in ENGINES]

# Write the netlist and the placement estimate of parasitics of one level, with the flow's wire values
ESTIMATE = """\
source flow/lib/kit.tcl
read_db {odb}
read_liberty $cell_lib(slow)
read_liberty [sram_lib RM_IHPSG13_1P_256x48_c2_bm_bist slow]
read_liberty [sram_lib RM_IHPSG13_2P_256x32_c2_bm_bist slow]
source flow/lib/parasitics.tcl
estimate_parasitics -placement -spef_file {spef}
write_verilog {netlist}
"""


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time the top and its four engines flat.")
    parser.add_argument("--routed", action="store_true",
                        help="take the sign-off outputs of build/signoff/hutt_engine and build/signoff/hutt_bd")
    parser.add_argument("--engine-odb", help="placed engine database, with parasitics estimated from placement")
    parser.add_argument("--top-odb", help="placed top database, with parasitics estimated from placement")
    parser.add_argument("--engine-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--engine-spef", help="path with {corner} for the sign-off corner or {short} for slow or fast")
    parser.add_argument("--top-spef", help="path with {corner} or {short}")
    parser.add_argument("--top-sdc", help="the top level's applied constraints, with {mode} and {corner} or {short}, "
                        "whose reference pins the port budgets must share")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated",
                        help="ideal for databases without a clock tree")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--top-margins", nargs=2, type=float, metavar=("SETUP", "HOLD"),
                        help="least setup and hold slack in ns of every class with an end in the top")
    parser.add_argument("--engine-report", help="the engine's sign-off report.json, whose slack is shown beside each "
                        "engine's own paths, which must keep at least 0")
    parser.add_argument("--release-margin", type=float,
                        help="least hold or removal slack in ns at fast from each engine's reset release register "
                        "into that engine")
    parser.add_argument("--selftest", action="store_true",
                        help="check that a shortened period, a missing SPEF, a missing engine netlist and port budgets "
                        "referred to every register's clock all fail, and with the margins above, that margins the "
                        "layout cannot meet fail")
    return parser.parse_args()


def run_logged(command, log, env=None):
    """Run a command with its output in a log, echoing the progress lines; return the exit code."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("flat ") and " of " not in line:
                print("  " + line.rstrip(), flush=True)
        return process.wait()


def estimate(level, odb, out):
    """Write the netlist and estimated SPEF of a placed database, and return their paths."""
    folder = os.path.join(out, "estimate")
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, f"{level}.v")
    spef = os.path.join(folder, f"{level}.spef")
    script = os.path.join(folder, f"{level}.tcl")
    with open(script, "w") as handle:
        handle.write(ESTIMATE.format(odb=odb, spef=spef, netlist=netlist))
    print(f"flat: estimating the parasitics of {odb}", flush=True)
    command = ["openroad", "-no_init", "-exit", "-threads", "2", script]
    if run_logged(command, os.path.join(folder, f"{level}.log")) or not os.path.exists(spef):
        sys.exit(f"flat: the estimate of {level} failed, see {folder}/{level}.log")
    return netlist, spef


def resolve_inputs(arguments):
    """Return the two netlists and, for each corner, the two SPEF paths."""
    if arguments.routed:
        engine_netlist = "build/signoff/hutt_engine/layout/final.v"
        top_netlist = "build/signoff/hutt_bd/layout/final.v"
        engine_spef = "build/signoff/hutt_engine/parasitics/{corner}.spef"
        top_spef = "build/signoff/hutt_bd/parasitics/{corner}.spef"
        if arguments.top_sdc is None:
            arguments.top_sdc = "build/signoff/hutt_bd/timing/{mode}/{corner}/effective.sdc"
    elif arguments.engine_odb or arguments.top_odb:
        if not (arguments.engine_odb and arguments.top_odb):
            sys.exit("flat: give both --engine-odb and --top-odb")
        engine_netlist, engine_spef = estimate("hutt_engine", arguments.engine_odb, arguments.out)
        top_netlist, top_spef = estimate("hutt_bd", arguments.top_odb, arguments.out)
    else:
        engine_netlist = arguments.engine_netlist
        top_netlist = arguments.top_netlist
        engine_spef = arguments.engine_spef
        top_spef = arguments.top_spef
        if None in (engine_netlist, top_netlist, engine_spef, top_spef):
            sys.exit("flat: give --routed, both databases, or both netlists and both SPEF paths")
    spefs = {}
    for corner in arguments.corners:
        names = {"corner": SIGNOFF_CORNERS[corner], "short": corner}
        pair = (engine_spef.format(**names), top_spef.format(**names))
        if arguments.routed and not all(os.path.exists(path) for path in pair):
            names["corner"] = corner
            pair = (engine_spef.format(**names), top_spef.format(**names))
        spefs[corner] = pair
    return engine_netlist, top_netlist, spefs


def top_constraints(pattern, mode, corner):
    """Return the top level's constraints file of one mode and corner, or an empty string."""
    if not pattern:
        return ""
    return pattern.format(mode=mode, corner=SIGNOFF_CORNERS[corner], short=corner)


def run_session(mode, corner, netlists, spefs, clocks, out, extra=None, top_sdc=""):
    """Run one flat session and return its exit code and summary lines."""
    env = dict(os.environ)
    env.pop("FLAT_REFERENCE", None)
    env.update({"ENGINE_NETLIST": netlists[0], "TOP_NETLIST": netlists[1], "ENGINE_SPEF": spefs[0],
                "TOP_SPEF": spefs[1], "MODE": mode, "CORNER": corner, "CLOCKS": clocks, "OUT": out,
                "TOP_SDC": top_sdc})
    env.update(extra or {})
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    summary = os.path.join(out, f"{mode}_{corner}.summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    print(f"flat: {mode} {corner} started", flush=True)
    start = time.time()
    command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"]
    status = run_logged(command, os.path.join(out, "logs", f"{mode}_{corner}.log"), env)
    print(f"flat: {mode} {corner} ended with {status} after {time.time() - start:.0f} s", flush=True)
    lines = []
    if os.path.exists(summary):
        with open(summary) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle]
    return status, lines


def print_tables(results, corners_seen):
    """Print the slack of every class and the latency of every level, one column per mode and corner."""
    columns = list(results)
    slack = {}
    latency = {}
    for column, lines in results.items():
        for fields in lines:
            if fields[0] == "slack":
                slack[(fields[3], fields[4], column)] = fields[5]
            elif fields[0] == "latency" and len(fields) == 10:
                latency[(fields[3], fields[4], column)] = fields[5:]
    header = "".join(f"{mode + ' ' + corner:>14}" for mode, corner in columns)
    extra = sorted({name for check, name, column in slack if name not in CLASSES})
    for check in ("setup", "hold"):
        print(f"\n{check} slack (ns){'':8}{header}")
        for name in CLASSES + (extra if check == "hold" else []):
            row = "".join(f"{slack.get((check, name, column), '-'):>14}" for column in columns)
            print(f"  {name:<24}{row}")
    if latency:
        print("\nclock latency at the registers (ns): count, min, max, mean, skew")
        for clock, level, column in sorted(latency, key=lambda key: (key[0], key[2], key[1])):
            count, low, high, mean, skew = latency[(clock, level, column)]
            print(f"  {clock:<10} {' '.join(column):<12} {level:<11} {count:>6} {low:>8} {high:>8} {mean:>8} {skew:>8}")


def read_engine_figures(path):
    """Return the figures of the engine's sign-off report."""
    if not os.path.exists(path):
        sys.exit(f"flat: the engine's sign-off report {path} does not exist")
    with open(path) as handle:
        report = json.load(handle)
    return report.get("figures", {})


def slack_of(lines):
    """Return the slack of every check and class of one session's summary, None where it found no path."""
    found = {}
    for fields in lines:
        if fields[0] == "slack":
            found[(fields[3], fields[4])] = None if fields[5] == "none" else float(fields[5])
    return found


def judge(results, margins, engine_figures, release_margin, floor=0.0):
    """Judge the targets on each session's slack; return a line for each figure judged, and the misses."""
    misses = []
    report = []

    def miss(text):
        misses.append(text)
        report.append(f"MISS {text}")

    # Hold every path with an end in the top to the margins
    if margins:
        for (mode, corner), lines in results.items():
            slack = slack_of(lines)
            for check, margin in zip(("setup", "hold"), margins):
                values = [(slack.get((check, name)), name) for name in TOP_CLASSES]
                absent = [name for value, name in values if value is None]
                if absent:
                    miss(f"{check} {mode} {corner}: no figure for {', '.join(absent)}")
                    continue
                value, name = min(values)
                if value >= margin:
                    report.append(f"PASS {check} {mode} {corner} with an end in the top: {value:+.3f} ns on {name}, "
                                  f"at least {margin:+.3f} ns")
                else:
                    miss(f"{check} {mode} {corner} with an end in the top: {value:+.3f} ns on {name}, "
                         f"under {margin:+.3f} ns")

    # Set each engine's own paths beside the revision's sign-off
    if engine_figures is not None:
        for (mode, corner), lines in results.items():
            slack = slack_of(lines)
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                if key not in engine_figures:
                    miss(f"{check} {mode} {corner} inside the engines: the engine's report has no {key}")
                    continue
                for engine in ENGINES:
                    value = slack.get((check, f"{engine} inside"))
                    if value is None:
                        miss(f"{check} {mode} {corner}: no figure inside {engine}")
                        continue
                    text = (f"{check} {mode} {corner} inside {engine}: {value:+.3f} ns flat, "
                            f"{engine_figures[key]:+.3f} ns in the engine's sign-off")
                    if value >= floor:
                        report.append(f"PASS {text}, at least {floor:+.3f} ns")
                    else:
                        miss(f"{text}, under {floor:+.3f} ns")

    # Hold the release of each engine's reset at fast
    # Test mode takes each engine's reset straight from the top's pin, so in shift no path from the release
    # register is expected, and the path through the engine's reset pin is held to the same margin instead.
    if release_margin is not None:
        for (mode, corner), lines in results.items():
            if corner != "fast":
                continue
            slack = slack_of(lines)
            for engine in ENGINES:
                value = slack.get(("hold", f"{engine} release"))
                pin = slack.get(("hold", f"{engine} reset pin"))
                if value is None and mode == "shift" and pin is not None:
                    text = (f"hold/removal {mode} {corner} through {engine}'s reset pin, which test mode takes from "
                            f"the top's pin past the release register: {pin:+.3f} ns")
                    if pin >= release_margin:
                        report.append(f"PASS {text}, at least {release_margin:+.3f} ns")
                    else:
                        miss(f"{text}, under {release_margin:+.3f} ns")
                    continue
                if value is None:
                    miss(f"hold/removal {mode} {corner}: no path from the reset release register into {engine}")
                    continue
                text = f"hold/removal {mode} {corner} from the reset release register into {engine}: {value:+.3f} ns"
                if value >= release_margin:
                    report.append(f"PASS {text}, at least {release_margin:+.3f} ns")
                else:
                    miss(f"{text}, under {release_margin:+.3f} ns")
    return report, misses


def judged(arguments):
    """Return whether any target beyond the timer's own zero was given."""
    return bool(arguments.top_margins or arguments.engine_report or arguments.release_margin is not None)


def selftest(arguments, netlists, spefs):
    """Run the bad cases, each of which must fail for its own reason."""
    out = os.path.join(arguments.out, "selftest")
    corner = arguments.corners[0]
    stub = os.path.join(out, "no_engine.v")
    os.makedirs(out, exist_ok=True)
    with open(stub, "w") as handle:
        handle.write("module spare_cell ();\nendmodule\n")
    # A period 5 ns short must take the worst slack below -4 ns, whatever the design's own slack.
    cases = [
        ("shortened period", netlists, spefs[corner], {"PERIOD_CUT": "5.0"},
         r"FAIL setup slack -([4-9]|\d\d+)\.\d+ ns on overall"),
        ("missing SPEF", netlists, (spefs[corner][0] + ".missing", spefs[corner][1]), {}, "missing input"),
        ("missing engine netlist", (stub, netlists[1]), spefs[corner], {}, "unlinked instance u_engine_0"),
        ("reference over every register", netlists, spefs[corner], {"FLAT_REFERENCE": "all"},
         r"FAIL reference of clk_core differs from the top level's"),
    ]
    top_sdc = top_constraints(arguments.top_sdc, "func", corner)
    if not top_sdc:
        sys.exit("flat selftest: give --top-sdc, which the last case needs")
    passed = True
    for name, case_netlists, case_spefs, extra, expected in cases:
        case_out = os.path.join(out, name.replace(" ", "_"))
        status, _ = run_session("func", corner, case_netlists, case_spefs, arguments.clocks, case_out, extra, top_sdc)
        with open(os.path.join(case_out, "logs", f"func_{corner}.log")) as handle:
            found = re.search(expected, handle.read()) is not None
        if status != 0 and found:
            print(f"flat selftest: {name} rejected as expected")
        else:
            print(f"flat selftest: {name} NOT rejected (exit {status}, '{expected}' {'found' if found else 'absent'})")
            passed = False
    if judged(arguments):
        passed = selftest_targets(arguments, netlists, spefs, out) and passed
    return passed


def selftest_targets(arguments, netlists, spefs, out):
    """Judge one session at fast against margins 10 ns beyond the targets, which every target must miss, and
    against margins 10 ns below them, which every target must meet."""
    case_out = os.path.join(out, "unmet_margins")
    extra = {"RELEASE_REGISTERS": "1"} if arguments.release_margin is not None else {}
    status, lines = run_session("func", "fast", netlists, spefs["fast"], arguments.clocks, case_out, extra,
                                top_constraints(arguments.top_sdc, "func", "fast"))
    if not lines:
        print(f"flat selftest: the session for the margins wrote no summary (exit {status})")
        return False
    results = {("func", "fast"): lines}
    figures = read_engine_figures(arguments.engine_report) if arguments.engine_report else None
    passed = True
    for shift, expect_misses in ((10.0, True), (-10.0, False)):
        margins = [margin + shift for margin in arguments.top_margins] if arguments.top_margins else None
        release = arguments.release_margin + shift if arguments.release_margin is not None else None
        report, misses = judge(results, margins, figures, release, floor=shift)
        for line in misses:
            print(f"  MISS {line}")
        kinds = {"top": any("with an end in the top" in line for line in misses),
                 "engine": any("inside" in line for line in misses),
                 "release": any("release" in line for line in misses)}
        wanted = {"top": margins is not None, "engine": figures is not None, "release": release is not None}
        if expect_misses:
            missed = [kind for kind in kinds if wanted[kind] and not kinds[kind]]
            if missed:
                print(f"flat selftest: margins 10 ns beyond the targets NOT rejected for {', '.join(missed)}")
                passed = False
            else:
                print(f"flat selftest: margins 10 ns beyond the targets rejected as expected, {len(misses)} misses")
        elif misses:
            print(f"flat selftest: margins 10 ns below the targets NOT met, {len(misses)} misses")
            passed = False
        else:
            print(f"flat selftest: margins 10 ns below the targets met, {len(report)} figures judged")
    return passed


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    engine_netlist, top_netlist, spefs = resolve_inputs(arguments)
    netlists = (engine_netlist, top_netlist)
    if arguments.selftest:
        passed = selftest(arguments, netlists, spefs)
        print("flat selftest: PASS" if passed else "flat selftest: FAIL")
        return 0 if passed else 1

    results = {}
    failed = []
    extra = {"RELEASE_REGISTERS": "1"} if arguments.release_margin is not None else {}
    figures = read_engine_figures(arguments.engine_report) if arguments.engine_report else None
    for mode in arguments.modes:
        for corner in arguments.corners:
            status, lines = run_session(mode, corner, netlists, spefs[corner], arguments.clocks, arguments.out,
                                        extra, top_constraints(arguments.top_sdc, mode, corner))
            results[(mode, corner)] = lines
            if status != 0:
                failed.append(f"{mode} {corner}")
    print_tables(results, arguments.corners)
    if arguments.clocks == "ideal":
        print("\nclocks are ideal, so latency and skew are not measured")
    if not arguments.top_sdc:
        print("\nno --top-sdc: the port budgets' reference pins were not compared with the top level's")

    # Judge the targets beyond the timer's zero
    if judged(arguments):
        report, misses = judge(results, arguments.top_margins, figures, arguments.release_margin)
        print("\ntargets:")
        for line in report:
            print(f"  {line}")
        with open(os.path.join(arguments.out, "targets.txt"), "w") as handle:
            handle.write("".join(line + "\n" for line in report))
        if misses:
            failed.append(f"{len(misses)} targets missed")
    if failed:
        print(f"\nflat: FAIL in {', '.join(failed)} (details in {arguments.out}/logs)")
        return 1
    print("\nflat: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
