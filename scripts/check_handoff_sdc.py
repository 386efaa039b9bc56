#!/usr/bin/env python3
# Hand-off constraints read from the hand-off folder

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"),
]
HELPER = "/opt/signoff/sdc.tcl"
BLOCKS = ("hutt_engine", "hutt_bd")
MODES = ("func", "shift")
TIMEOUT = 600

# Messages that fail a file, whatever their level
PROBLEM = re.compile(r"error|not found|no valid objects", re.IGNORECASE)
DELAY = re.compile(r"^set_(input|output)_delay\b")
PORTS = re.compile(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]")

# A few kit cells behind the engine's ports, for the selftest
ENGINE_STAND_IN = """\
module hutt_engine(clk_core, rst_core_n, test_se, test_mode, scan_in, scan_out, cand_valid, cand_data, cand_ready,
  fetch_req_valid, fetch_req_addr, fetch_req_ready, fetch_rsp_valid, fetch_rsp_data, res_valid, res_data, res_ready);
  input clk_core;
  input rst_core_n;
  input test_se;
  input test_mode;
  input [5:0] scan_in;
  output [5:0] scan_out;
  input cand_valid;
  input [19:0] cand_data;
  output cand_ready;
  output fetch_req_valid;
  output [9:0] fetch_req_addr;
  input fetch_req_ready;
  input fetch_rsp_valid;
  input [47:0] fetch_rsp_data;
  output res_valid;
  output [47:0] res_data;
  input res_ready;
  wire ready;
  sg13g2_sdfrbpq_1 valid_reg (.CLK(clk_core), .RESET_B(rst_core_n), .D(cand_valid), .SCD(scan_in[0]), .SCE(test_se),
    .Q(res_valid));
  sg13g2_dfrbpq_1 ready_reg (.CLK(clk_core), .RESET_B(rst_core_n), .D(res_ready), .Q(ready));
  sg13g2_buf_1 ready_buffer (.A(ready), .X(cand_ready));
  sg13g2_buf_1 scan_buffer (.A(res_valid), .X(scan_out[0]));
endmodule
"""


def say(text):
    print(text, flush=True)


def inputs(block):
    """Return the hand-off files that the check of a block reads, besides its two constraint files."""
    names = [f"{block}.v"]
    if block == "hutt_bd":
        names.append("hutt_engine_slow.lib")
    return names


def session(block, sdc, written):
    """Return the timer script that reads one constraint file onto the linked block."""
    libraries = list(LIBERTY) + [name for name in inputs(block) if name.endswith(".lib")]
    lines = [
        # Trace every source, since a path that happens to exist is read without a warning
        "trace add execution source enter {apply {{command operation} {puts \"check: source [lindex $command end]\"}}}",
    ]
    for path in libraries:
        lines.append(f"if {{[catch {{read_liberty {{{path}}}}} message]}} {{ puts \"check: stopped: $message\" }}")
    lines += [
        f"if {{[catch {{read_verilog {{{block}.v}}}} message]}} {{ puts \"check: stopped: $message\" }}",
        f"if {{[catch {{link_design {block}}} message]}} {{ puts \"check: stopped: $message\" }}",
        f"if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{ puts \"check: stopped: $message\" }}",
        "foreach clock [all_clocks] { puts \"check: clock [get_name $clock] [get_property $clock period]\" }",
        "puts \"check: ports [llength [get_ports *]]\"",
        f"write_sdc -no_timestamp {{{written}}}",
        "puts \"check: done\"",
    ]
    return "\n".join(lines) + "\n"


def delayed_ports(path):
    """Return the ports that an input or output delay names in a written SDC file."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = set()
    for line in text.splitlines():
        if DELAY.match(line):
            for braced, bare in PORTS.findall(line):
                found.update((braced or bare).split())
    return found


def check_file(folder, block, mode, planted=None):
    """Read one hand-off constraint file in a folder that holds only copies of the hand-off files.

    Return the problems found and a one-line summary of the clocks and the ports with a delay.
    """
    sdc = f"{block}_{mode}.sdc"
    problems = []
    for name in [sdc] + inputs(block):
        if not os.path.isfile(os.path.join(folder, name)):
            problems.append(f"{name} is missing from {folder}")
    for path in LIBERTY:
        if not os.path.isfile(path):
            problems.append(f"kit view {path} is missing")
    if shutil.which("sta") is None:
        problems.append("sta is not on PATH")
    if problems:
        return problems, [], "not read"

    with tempfile.TemporaryDirectory(prefix="handoff_sdc_") as scratch:
        work = os.path.join(scratch, "handoff")
        os.mkdir(work)
        for name in [sdc] + inputs(block):
            shutil.copy(os.path.join(folder, name), work)
        for name, text in (planted or {}).items():
            os.makedirs(os.path.dirname(os.path.join(work, name)), exist_ok=True)
            with open(os.path.join(work, name), "w") as handle:
                handle.write(text)
        script = os.path.join(scratch, "check.tcl")
        written = os.path.join(scratch, "written.sdc")
        with open(script, "w") as handle:
            handle.write(session(block, sdc, written))

        # Run the timer in the copy, away from the checkout
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], cwd=work, capture_output=True,
                                 text=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return [f"sta did not finish within {TIMEOUT} s"], [], "not read"
        output = (run.stdout + run.stderr).splitlines()
        ports = delayed_ports(written) if os.path.isfile(written) else set()

    # Sort the session's messages
    clocks = []
    total = None
    notes = []
    for line in output:
        if line.startswith("check: source "):
            sourced = line.split(" ", 2)[2]
            if sourced != HELPER:
                problems.append(f"sources {sourced}, which the hand-off folder does not carry")
        elif line.startswith("check: clock "):
            name, period = line.split()[2:4]
            clocks.append(f"{name} {float(period):.3f} ns")
        elif line.startswith("check: ports "):
            total = int(line.split()[2])
        elif line.startswith("check: stopped: ") or PROBLEM.search(line):
            problems.append(line.strip())
        elif line.startswith("Warning"):
            notes.append(line.strip())
    if run.returncode != 0:
        problems.append(f"sta exited with {run.returncode}")
    if "check: done" not in output:
        problems.append("sta stopped before the end of the check")
    if not clocks:
        problems.append("no clock is defined after reading")
    summary = f"clocks {', '.join(clocks) or 'none'}, {len(ports)} of {total} ports with an input or output delay"
    return problems, notes, summary


def check_folder(folder, blocks):
    """Check both constraint files of each block and return the number of failing files."""
    failed = 0
    for block in blocks:
        for mode in MODES:
            problems, notes, summary = check_file(folder, block, mode)
            say(f"check_handoff_sdc: {block}_{mode}.sdc: {summary}")
            for note in notes:
                say(f"check_handoff_sdc:   note: {note}")
            for problem in problems:
                say(f"check_handoff_sdc:   {problem}")
            say(f"check_handoff_sdc: {block}_{mode}.sdc {'FAIL' if problems else 'PASS'}")
            failed += bool(problems)
    return failed


def selftest():
    """Check that the released form of the engine's constraints fails and the whole files pass."""
    with tempfile.TemporaryDirectory(prefix="handoff_sdc_selftest_") as scratch:
        released = os.path.join(scratch, "released")
        whole = os.path.join(scratch, "whole")
        mistyped = os.path.join(scratch, "mistyped")

        # Build the released form, one source line into the repository
        for folder in (released, whole, mistyped):
            os.mkdir(folder)
            with open(os.path.join(folder, "hutt_engine.v"), "w") as handle:
                handle.write(ENGINE_STAND_IN)
        for mode in MODES:
            with open(os.path.join(released, f"hutt_engine_{mode}.sdc"), "w") as handle:
                handle.write(f"source flow/hutt_engine/{mode}.sdc\n")

        # Write the whole files with the generator, and a copy with a port name that no netlist has
        for mode in MODES:
            for folder in (whole, mistyped):
                run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "handoff_sdc.py"),
                                      os.path.join(ROOT, "flow", "hutt_engine_lp", f"{mode}.sdc"),
                                      os.path.join(folder, f"hutt_engine_{mode}.sdc")], capture_output=True, text=True)
                say(f"check_handoff_sdc selftest: {run.stdout.strip() or run.stderr.strip()}")
                if run.returncode != 0:
                    say("check_handoff_sdc selftest: FAIL, the generator stopped")
                    return False
            with open(os.path.join(mistyped, f"hutt_engine_{mode}.sdc"), "a") as handle:
                handle.write("set_input_delay -clock clk_core -max 1.0 [get_ports cand_dat]\n")

        # Make the generator refuse a source that it can't resolve
        unresolved = os.path.join(scratch, "unresolved.sdc")
        with open(unresolved, "w") as handle:
            handle.write("source flow/hutt_engine/missing.sdc\n")
        run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "handoff_sdc.py"), unresolved,
                              os.path.join(scratch, "unresolved_whole.sdc")], capture_output=True, text=True)
        say(f"check_handoff_sdc selftest: {run.stdout.strip() or run.stderr.strip()}")
        if run.returncode == 0 or os.path.exists(os.path.join(scratch, "unresolved_whole.sdc")):
            say("check_handoff_sdc selftest: FAIL, the generator wrote a file with an unresolved source")
            return False
        say("check_handoff_sdc selftest: the generator refused an unresolved source, as expected")

        # Plant the repository's file where the released form looks for it
        shadow = {}
        for mode in MODES:
            with open(os.path.join(ROOT, "flow", "hutt_engine", f"{mode}.sdc")) as handle:
                shadow[f"flow/hutt_engine/{mode}.sdc"] = handle.read()

        cases = [
            ("released form", released, None, "couldn't read file"),
            ("released form beside a flow folder", released, shadow, "sources flow/hutt_engine/"),
            ("port name that the netlist lacks", mistyped, None, "not found"),
            ("whole files", whole, None, None),
        ]
        passed = True
        for title, folder, planted, reason in cases:
            say(f"check_handoff_sdc selftest: {title}")
            for mode in MODES:
                problems, notes, summary = check_file(folder, "hutt_engine", mode, planted)
                say(f"check_handoff_sdc selftest:   {mode}: {summary}")
                for note in notes:
                    say(f"check_handoff_sdc selftest:   {mode}: note: {note}")
                for problem in problems:
                    say(f"check_handoff_sdc selftest:   {mode}: {problem}")
                if reason is None:
                    verdict = "passed, as expected" if not problems else "FAILED, but must pass"
                elif not problems:
                    verdict = "PASSED, but must fail"
                elif any(reason in problem for problem in problems):
                    verdict = f"failed on '{reason}', as expected"
                else:
                    verdict = f"FAILED for another reason than '{reason}'"
                say(f"check_handoff_sdc selftest:   {mode}: {verdict}")
                passed &= "as expected" in verdict
    return passed


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off constraint file from a copy of its folder.")
    parser.add_argument("folder", nargs="?", help="hand-off folder of one design")
    parser.add_argument("--block", action="append", choices=BLOCKS, help="block to check, both by default")
    parser.add_argument("--selftest", action="store_true", help="check that the released form fails")
    arguments = parser.parse_args()

    if arguments.selftest:
        passed = selftest()
        say(f"check_handoff_sdc selftest: {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1
    if arguments.folder is None:
        parser.error("name a hand-off folder, or give --selftest")

    blocks = arguments.block or list(BLOCKS)
    say(f"check_handoff_sdc: reading the constraints of {', '.join(blocks)} from a copy of {arguments.folder}")
    failed = check_folder(arguments.folder, blocks)
    if failed:
        say(f"check_handoff_sdc: FAIL, {failed} of {2 * len(blocks)} files")
        return 1
    say("check_handoff_sdc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
