#!/usr/bin/env python3
# Reset X check

import argparse
import json
import os
import re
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
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

LEVELS = {
    "hutt_engine": ("tb/xcheck/reset_xcheck_engine_tb.sv", "reset_xcheck_engine_tb"),
    "hutt_bd": ("tb/xcheck/reset_xcheck_top_tb.sv", "reset_xcheck_top_tb"),
    "hutt_engine_lp": ("tb_lp/reset_xcheck_engine_lp_tb.sv", "reset_xcheck_engine_lp_tb"),
}
DEFAULT_LEVELS = ["hutt_engine", "hutt_bd"]

# The low-power engine's RTL lies in two folders, so its files come from its design description. Its bench
# also watches the control registers, clock gates and memories that Yosys finds in that RTL.
DESIGNS = {"hutt_engine_lp": "designs/hutt_engine_lp.json"}
WATCH_FILE = "reset_xcheck_engine_lp_watch.svh"
ASYNC_REGISTERS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
WATCHED_MEMORY = "RM_IHPSG13_2P_256x32_c2_bm_bist"
DRIVER = re.compile(r"^\$driver\$([A-Za-z_]\w*(?:\[\d+\])*)$")

# Reset sequences of each level, as bench arguments. The top's resets are released at their minimum lengths, with
# the fabric reset released long after the core reset, and the other way round.
SEQUENCES = {
    "hutt_engine": [[]],
    "hutt_bd": [[], ["+fabric_reset_cycles=60"], ["+core_reset_cycles=80"]],
    "hutt_engine_lp": [["+seed=1"], ["+seed=2"], ["+seed=3"]],
}

# Bad starts of the self-test: no reset at all, and for the low-power engine one watched register made unknown
# in the middle of the traffic
SELFTESTS = {
    "hutt_engine": [["+no_reset"]],
    "hutt_bd": [["+no_reset"]],
    "hutt_engine_lp": [["+no_reset"], ["+poison"]],
}


def say(text):
    print(text, flush=True)


def register_name(cell_name, cell, netnames):
    """Name the register that a cell holds, as the RTL writes it, or return None."""
    match = DRIVER.match(cell_name)
    if match:
        return match.group(1)
    bits = cell["connections"]["Q"]
    for name, net in netnames.items():
        if not net["hide_name"] and net["bits"] == bits:
            return name
    return None


def write_watch(level, files, design, work):
    """List every register with an asynchronous reset, clock gate and memory of the RTL into the bench's
    include file, and return the name of the register that the self-test makes unknown, or None."""
    design_json = os.path.join(work, f"{level}_watch.json")
    script = "; ".join([
        f"read_liberty -lib {CELL_LIBERTY}",
        f"read_liberty -lib {SRAM_LIBERTY}",
        "read_slang --keep-hierarchy --top hutt_engine " + " ".join(files),
        "hierarchy -check -top hutt_engine",
        "proc",
        f"write_json {design_json}",
    ])
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"{level}_watch.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines()[-10:]:
            say(f"{level}: {line}")
        say(f"{level}: FAIL, Yosys does not read the RTL")
        return None
    with open(design_json) as handle:
        modules = json.load(handle)["modules"]

    # Walk the hierarchy from the top
    registers = []
    gates = []
    memories = []
    problems = []

    def walk(module_name, path):
        module = modules[module_name]
        for cell_name, cell in sorted(module["cells"].items()):
            kind = cell["type"]
            if kind in ASYNC_REGISTERS:
                name = register_name(cell_name, cell, module["netnames"])
                if name is None:
                    problems.append(f"register {cell_name} in {path} has no name to watch")
                else:
                    registers.append((f"{path}.{name}", len(cell["connections"]["Q"])))
            elif CLOCK_GATE.match(kind):
                gates.append(f"{path}.{cell_name}")
            elif kind == WATCHED_MEMORY:
                memories.append(f"{path}.{cell_name}")
            elif kind.startswith("RM_IHPSG13_"):
                problems.append(f"memory {cell_name} in {path} is a {kind}, which the bench does not watch")
            elif kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                walk(kind, f"{path}.{cell_name}")

    walk("hutt_engine", "dut")
    if problems or not registers or not gates or not memories:
        for problem in problems[:10]:
            say(f"{level}: {problem}")
        say(f"{level}: FAIL, the watch list is incomplete ({len(registers)} registers, {len(gates)} clock gates,"
            f" {len(memories)} memories)")
        return None

    # Write the checks, registers first so that a poisoned register is the one reported
    single_bits = [path for path, width in registers if width == 1]
    poison = single_bits[len(single_bits) // 2] if single_bits else registers[0][0]
    short = lambda path: path[len("dut."):]
    lines = [
        "// Control registers, clock gates and memories of the RTL under test",
        f"// Generated by scripts/reset_xcheck.py with Yosys from the {len(files)} RTL files of {design}",
        "",
        f"localparam int WATCH_REGISTERS = {len(registers)};",
        f"localparam int WATCH_BITS = {sum(width for _, width in registers)};",
        f"localparam int WATCH_GATES = {len(gates)};",
        f"localparam int WATCH_MEMORIES = {len(memories)};",
        f'localparam string POISON_NAME = "register {short(poison)}";',
        "",
        "task automatic check_watched();",
    ]
    for path, _ in registers:
        lines.append(f'  check_known("register {short(path)}", $isunknown({path}));')
    for path in gates:
        lines.append(f'  check_known("clock gate {short(path)} enable", $isunknown({{{path}.GATE, {path}.SCE}}));')
    for path in memories:
        pins = ", ".join(f"{path}.{pin}" for pin in ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "B_MEN",
                                                      "B_WEN", "B_REN", "B_ADDR", "B_DIN", "B_BM"))
        lines.append(f'  check_memory("memory {short(path)}", {pins});')
    lines += ["endtask", "", "task automatic poison_watched();", f"  {poison} = 'x;", "endtask", ""]
    with open(os.path.join(work, WATCH_FILE), "w") as handle:
        handle.write("\n".join(lines))
    say(f"{level}: watching {len(registers)} registers with an asynchronous reset, {len(gates)} clock gates"
        f" and {len(memories)} memories")
    return f"register {short(poison)}"


def design_files(path):
    """Return the RTL files of a design description, or None when one is missing."""
    with open(path) as handle:
        files = json.load(handle)["files"]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        say(f"{path}: {missing[0]} is missing")
        return None
    return files


def netlist_sources(netlist, rtl):
    """Return a netlist and the RTL files of the folder that define none of its modules."""
    with open(netlist) as handle:
        defined = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    sources = [netlist]
    for name in sorted(os.listdir(rtl)):
        if name.endswith(".sv"):
            with open(os.path.join(rtl, name)) as handle:
                if not defined & set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE)):
                    sources.append(os.path.join(rtl, name))
    return sources


def compile_level(level, rtl, work, design=None, netlist=None):
    """Compile a level's bench with the RTL and the models, and return the binary and the poisoned register's
    name, or None."""
    bench, top = LEVELS[level]
    poison = None
    models = [CLOCK_GATE_MODEL, *SRAM_MODELS]
    if netlist is not None:
        if not os.path.isfile(netlist):
            say(f"{level}: FAIL, the netlist {netlist} is missing")
            return None
        sources = netlist_sources(netlist, rtl)
        models = [*CELL_MODELS, *SRAM_MODELS]
        say(f"{level}: {netlist} with {len(sources) - 1} RTL files of {rtl} under it")
    elif level in DESIGNS:
        design = design or DESIGNS[level]
        sources = design_files(design)
        if sources is None:
            say(f"{level}: FAIL, the RTL is incomplete")
            return None
        poison = write_watch(level, sources, design, work)
        if poison is None:
            return None
    else:
        sources = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".sv"))
    binary = os.path.join(work, f"{level}.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", work, "-s", top, "-o", binary, bench, *sources, *models]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log_path = os.path.join(work, f"{level}_compile.log")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines()
                  if "sorry: constant selects" not in line and "sorry: ifnone" not in line]
        for line in errors[:20]:
            say(f"{level}: {line}")
        say(f"{level}: FAIL, Icarus Verilog does not accept the RTL, see {log_path}")
        return None
    if netlist is not None:
        say(f"{level}: compiled the netlist and {len(sources) - 1} RTL files in {time.time() - start:.0f} s")
    else:
        say(f"{level}: compiled {len(sources)} RTL files in {time.time() - start:.0f} s")
    return binary, poison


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
    parser.add_argument("levels", nargs="*", help="hutt_engine, hutt_bd (both by default) or hutt_engine_lp, the "
                        "low-power engine, which also runs traffic and watches its control registers")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--design", help="design description of hutt_engine_lp's RTL (designs/hutt_engine_lp.json)")
    parser.add_argument("--netlist", help="top netlist for hutt_bd, with the RTL of --rtl under it for the modules "
                        "that it leaves out")
    parser.add_argument("--work", default="build/own_checks/xcheck")
    parser.add_argument("--selftest", action="store_true", help="start badly and expect the failure")
    arguments = parser.parse_args()
    unknown = [level for level in arguments.levels if level not in LEVELS]
    if unknown:
        parser.error(f"unknown level {unknown[0]}")
    if arguments.netlist and arguments.levels != ["hutt_bd"]:
        parser.error("--netlist needs the level hutt_bd alone")
    os.makedirs(arguments.work, exist_ok=True)

    good = True
    for level in arguments.levels or DEFAULT_LEVELS:
        compiled = compile_level(level, arguments.rtl, arguments.work, arguments.design, arguments.netlist)
        if compiled is None:
            good = False
            continue
        binary, poison = compiled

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

        # Leave the resets off, which must give an unknown output, and poison one register, which must be named
        for plusargs in SELFTESTS[level]:
            verdict = run_level(level, binary, arguments.work, plusargs)
            failures = [line for line in verdict if line.startswith("FAIL")]
            expected = bool(failures) and "PASS" not in verdict
            if plusargs == ["+no_reset"]:
                say(f"selftest {level}: without a reset the check "
                    f"{'fails, as expected' if expected else 'does NOT fail'}")
            else:
                expected = expected and poison in failures[0]
                say(f"selftest {level}: with {poison} made unknown the check "
                    f"{'fails at it, as expected' if expected else 'does NOT fail at it'}")
            good &= expected

    mode = "selftest" if arguments.selftest else "check"
    say(f"reset_xcheck: {mode} {'PASS' if good else 'FAIL'}")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
