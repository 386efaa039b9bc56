#!/usr/bin/env python3
# Reset X check

import argparse
import os
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in (
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    )
]
CLOCK_GATE_MODEL = "tb/models/sg13g2_slgcp_1.v"

LEVELS = {
    "hutt_engine": ("tb/xcheck/reset_xcheck_engine_tb.sv", "reset_xcheck_engine_tb"),
    "hutt_bd": ("tb/xcheck/reset_xcheck_top_tb.sv", "reset_xcheck_top_tb"),
}

# Reset sequences of each level, as bench arguments. The top's resets are released at their minimum lengths, with
# the fabric reset released long after the core reset, and the other way round.
SEQUENCES = {
    "hutt_engine": [[]],
    "hutt_bd": [[], ["+fabric_reset_cycles=60"], ["+core_reset_cycles=80"]],
}


def say(text):
    print(text, flush=True)


def compile_level(level, rtl, work):
    """Compile a level's bench with the RTL and the models, and return the binary or None."""
    bench, top = LEVELS[level]
    sources = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".sv"))
    binary = os.path.join(work, f"{level}.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", binary, bench, *sources, CLOCK_GATE_MODEL,
               *SRAM_MODELS]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log_path = os.path.join(work, f"{level}_compile.log")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "sorry: constant selects" not in line]
        for line in errors[:20]:
            say(f"{level}: {line}")
        say(f"{level}: FAIL, Icarus Verilog does not accept the RTL, see {log_path}")
        return None
    say(f"{level}: compiled {len(sources)} RTL files in {time.time() - start:.0f} s")
    return binary


def run_level(level, binary, work, plusargs):
    """Run a compiled bench, echo its progress, and return its verdict lines."""
    name = "_".join([level, *[argument.lstrip("+") for argument in plusargs]])
    start = time.time()
    verdict = []
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary, *plusargs], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("reset_xcheck:"):
                say(f"{level}: {line.strip()[14:]}")
                verdict.append(line.strip()[14:])
        process.wait()
    say(f"{level}: simulated in {time.time() - start:.0f} s")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset.")
    parser.add_argument("levels", nargs="*", help="hutt_engine, hutt_bd or both (the default)")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/own_checks/xcheck")
    parser.add_argument("--selftest", action="store_true", help="leave the resets off and expect the failure")
    arguments = parser.parse_args()
    unknown = [level for level in arguments.levels if level not in LEVELS]
    if unknown:
        parser.error(f"unknown level {unknown[0]}")
    os.makedirs(arguments.work, exist_ok=True)

    good = True
    for level in arguments.levels or list(LEVELS):
        binary = compile_level(level, arguments.rtl, arguments.work)
        if binary is None:
            good = False
            continue

        # Check with the resets applied
        if not arguments.selftest:
            for plusargs in SEQUENCES[level]:
                verdict = run_level(level, binary, arguments.work, plusargs)
                failed = any(line.startswith("FAIL") for line in verdict)
                passed = "PASS" in verdict and not failed
                if not passed and not failed:
                    say(f"{level}: FAIL, the bench ended without a verdict")
                good &= passed
            continue

        # Leave the resets off, which must give an unknown output
        verdict = run_level(level, binary, arguments.work, ["+no_reset"])
        failures = [line for line in verdict if line.startswith("FAIL")]
        expected = bool(failures) and "PASS" not in verdict
        say(f"selftest {level}: without a reset the check {'fails, as expected' if expected else 'does NOT fail'}")
        good &= expected

    mode = "selftest" if arguments.selftest else "check"
    say(f"reset_xcheck: {mode} {'PASS' if good else 'FAIL'}")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
