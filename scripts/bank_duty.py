#!/usr/bin/env python3
# Register bank duty

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import threading
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
]
CLOCK_GATE_MODEL = "tb/models/sg13g2_slgcp_1.v"
CLOCK_GATE_MODULE = "hutt_clock_gate"
BENCH_PATH = "bank_duty_top.u_bench"
DUT_PATH = BENCH_PATH + ".dut"

# Signals that load in slices of their own rather than as a whole. The dematch bank takes one group of eight
# lanes at a time, selected by its index.
SLICES = {"u_dematch.bank": 80}

# The cones that take a bank's value, each with the signals whose AND says that it uses a new value. A change
# that a cone does not use is counted apart, as a change of an idle datapath. A condition is sampled in the cycle
# ahead of the edge that loads ("ahead") or in the cycle that holds the new value ("after").
USE = {
    "cand_data_q": [("u_ctrl", "ahead", ["cand_valid"])],
    "fetch_rsp_data_q": [("u_dematch", "ahead", ["fetch_rsp_valid"])],
    "u_dematch.aligned_llr": [("u_dematch", "ahead", ["fetch_rsp_valid_q"])],
    "u_dematch.buffer_write_address": [("u_candidate_buffer", "ahead", ["u_dematch.emit"])],
    "u_dematch.buffer_write_data": [("u_candidate_buffer", "ahead", ["u_dematch.emit"])],
    "u_dematch.buffer_write_mask": [("u_candidate_buffer", "ahead", ["u_dematch.emit"])],
    "u_candidate_buffer.read_data": [("u_bmu", "after", ["u_decoder.acs_valid[2]"]),
                                     ("u_reencode", "after", ["u_decoder.correlation_valid[2]"])],
    "u_decoder.u_acs.decisions": [("survivors", "ahead", ["u_decoder.acs_valid[3]"])],
    "u_decoder.u_traceback.decoded_bit": [("u_crc", "ahead", ["u_decoder.u_traceback.step",
                                                              "u_decoder.u_traceback.emit"])],
}

DUTY_LINE = re.compile(r"^BANK (\S+) (\d+) (\d+)$")
IDLE_LINE = re.compile(r"^IDLE (\S+) (\S+) (\d+)$")
PORT_LINE = re.compile(r"^PORT (\S+) ([AB]) (\d+) (\d+)$")
GATE_LINE = re.compile(r"^GATE (\S+) (\d+)$")
CYCLES_LINE = re.compile(r"^CYCLES (\d+)$")
BENCH_CYCLE = re.compile(r"^cycle (\d+): (\d+) results checked")


def say(text):
    print(text, flush=True)


class Failure(Exception):
    pass


def design_sources(design):
    """Return the RTL files, the top, the bench, the macros and the clock period of a design's JSON."""
    with open(design) as handle:
        spec = json.load(handle)
    return spec["files"], spec["top"], spec["bench"], set(spec.get("macros", [])), spec["clocks"][0]["period_ns"]


def elaborate(files, top, work):
    """Elaborate the RTL with Verilator and return its JSON tree."""
    output = os.path.join(work, "elaborated.json")
    command = ["verilator", "--json-only", "--json-only-output", output, "--Mdir", os.path.join(work, "elaborated"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", top, *files, CLOCK_GATE_MODEL,
               *SRAM_MODELS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        raise Failure("Verilator does not elaborate the RTL:\n" + result.stderr[-2000:])
    with open(output) as handle:
        return json.load(handle)


def index_nodes(tree):
    """Map every node address of the JSON tree to its node."""
    nodes = {}
    stack = [tree]
    while stack:
        node = stack.pop()
        if isinstance(node, dict):
            if "addr" in node:
                nodes[node["addr"]] = node
            stack.extend(node.values())
        elif isinstance(node, list):
            stack.extend(node)
    return nodes


def range_size(text):
    """Return the number of entries of a range such as '[7:0]' or '19:0'."""
    high, low = (int(value) for value in text.strip("[]").split(":"))
    return abs(high - low) + 1


def range_indices(text):
    """Return the indices of an unpacked range in declaration order."""
    first, last = (int(value) for value in text.strip("[]").split(":"))
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


def packed_bits(nodes, address):
    """Return the width of a packed type."""
    node = nodes[address]
    kind = node["type"]
    if kind == "BASICDTYPE":
        return range_size(node["range"]) if node.get("range") else 1
    if kind == "PACKARRAYDTYPE":
        return range_size(node["declRange"]) * packed_bits(nodes, node["refDTypep"])
    if kind in ("REFDTYPE", "ENUMDTYPE"):
        return packed_bits(nodes, node["refDTypep"])
    raise Failure(f"type {kind} of {address} is not known to this script")


def variable_shape(nodes, variable):
    """Return (bits of one element, unpacked indices or None) of a variable."""
    node = nodes[variable["dtypep"]]
    if node["type"] == "UNPACKARRAYDTYPE":
        if nodes[node["refDTypep"]]["type"] == "UNPACKARRAYDTYPE":
            raise Failure(f"{variable['name']} has more than one unpacked dimension")
        return packed_bits(nodes, node["refDTypep"]), range_indices(node["declRange"])
    return packed_bits(nodes, variable["dtypep"]), None


def walk(node):
    """Yield every node below a node, itself included."""
    stack = [node]
    while stack:
        item = stack.pop()
        if isinstance(item, dict):
            yield item
            stack.extend(value for value in item.values() if isinstance(value, (dict, list)))
        elif isinstance(item, list):
            stack.extend(item)


def written_names(always):
    """Return the variables that an always_ff block assigns with <=, in order of first assignment."""
    names = []
    for node in walk(always):
        if node["type"] != "ASSIGNDLY":
            continue
        for target in walk(node["lhsp"]):
            if target["type"] == "VARREF" and target.get("access") == "WR" and target["name"] not in names:
                names.append(target["name"])
    return names


def scope_items(module):
    """Yield (generate prefix, items) for a module and each of its generate blocks."""
    pending = [("", module.get("stmtsp", []))]
    while pending:
        prefix, items = pending.pop(0)
        yield prefix, items
        for item in items:
            if item["type"] == "GENBLOCK":
                pending.append((prefix + item["name"] + ".", item.get("itemsp", [])))


def find_banks(tree, top, design_modules, macro_modules):
    """Return the register banks, memory macros and clock gates below the top, in hierarchy order."""
    nodes = index_nodes(tree)
    modules = {module["addr"]: module for module in tree["modulesp"]}
    by_name = {module["name"]: module for module in tree["modulesp"]}
    banks = []
    macros = []
    gates = []

    def visit(module, path):
        declared = {}
        for prefix, items in scope_items(module):
            for item in items:
                if item["type"] == "VAR":
                    declared.setdefault(item["name"], (prefix, item))
        for prefix, items in scope_items(module):
            for item in items:
                if item["type"] == "ALWAYS" and item.get("keyword") == "always_ff":
                    for name in written_names(item):
                        if name not in declared:
                            raise Failure(f"{path or top}: {name} is assigned but not declared")
                        var_prefix, variable = declared[name]
                        bits, elements = variable_shape(nodes, variable)
                        signal = path + var_prefix + name
                        banks.extend(split_signal(signal, bits, elements))
                elif item["type"] == "CELL":
                    child = modules[item["modp"]]
                    child_path = path + prefix + item["name"]
                    origin = child.get("origName", child["name"])
                    if origin == CLOCK_GATE_MODULE:
                        gates.append(child_path)
                    if origin in design_modules:
                        visit(child, child_path + ".")
                    elif origin in macro_modules:
                        macros.append(child_path)

    visit(by_name[top], "")
    if not banks:
        raise Failure("no always_ff register found in the RTL")
    return banks, macros, gates


def split_signal(signal, bits, elements):
    """Return the banks of one signal: one for each unpacked element or slice, else the whole signal."""
    if elements is not None:
        return [{"name": f"{signal}[{index}]", "reference": f"{signal}[{index}]", "bits": bits}
                for index in elements]
    if signal in SLICES:
        size = SLICES[signal]
        if bits % size:
            raise Failure(f"{signal} has {bits} bits, not a multiple of its slice of {size}")
        return [{"name": f"{signal}[{low + size - 1}:{low}]", "reference": f"{signal}[{low + size - 1}:{low}]",
                 "bits": size} for low in range(0, bits, size)]
    return [{"name": signal, "reference": signal, "bits": bits}]


def design_module_names(files):
    """Return the names of the modules that the design's own files define."""
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def monitor_text(banks, macros, gates, design, bench_top):
    """Return the SystemVerilog of the wrapper top and the monitor."""
    clock = f"{BENCH_PATH}.clk_core"
    lines = [
        f"// Generated by scripts/bank_duty.py from the RTL of {design}",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module bank_duty_top;",
        "",
        f"  {bench_top} u_bench ();",
        "  bank_duty_monitor u_monitor ();",
        "",
        "endmodule",
        "",
        "module bank_duty_monitor;",
        "",
        "  int cycles = 0;",
        "  bit sampled = 1'b0;",
        "",
        "  // Count the clock edges of the run",
        f"  always @(posedge {clock}) begin",
        "    cycles++;",
        "  end",
        "",
    ]

    for number, bank in enumerate(banks):
        lines.append(f"  // {bank['name']}, {bank['bits']} bit{'' if bank['bits'] == 1 else 's'}")
        lines.append(f"  logic [{bank['bits'] - 1}:0] last_{number};")
        lines.append(f"  int changes_{number} = 0;")
        for consumer, (cone, timing, condition) in enumerate(consumers(bank["name"])):
            lines.append(f"  int idle_{number}_{consumer} = 0;")
            if timing == "ahead":
                lines.append(f"  bit use_{number}_{consumer} = 1'b1;")
    lines.append("")

    for number, macro in enumerate(macros):
        lines.append(f"  // {macro}")
        lines.append(f"  int write_a_{number} = 0;")
        lines.append(f"  int read_a_{number} = 0;")
        lines.append(f"  int write_b_{number} = 0;")
        lines.append(f"  int read_b_{number} = 0;")
    for number, gate in enumerate(gates):
        lines.append(f"  int gate_{number} = 0;")
    lines.append("")

    # Compare every bank with its value a cycle earlier, then sample the enables for the next edge
    lines.append("  // Count the cycles in which each bank takes a new value, and the memory accesses")
    lines.append(f"  always @(negedge {clock}) begin")
    for number, bank in enumerate(banks):
        value = f"{DUT_PATH}.{bank['reference']}"
        lines.append(f"    if (sampled && {value} !== last_{number}) begin")
        lines.append(f"      changes_{number}++;")
        for consumer, (cone, timing, condition) in enumerate(consumers(bank["name"])):
            used = f"use_{number}_{consumer}" if timing == "ahead" else condition
            lines.append(f"      idle_{number}_{consumer} += int'(!({used}));")
        lines.append("    end")
        lines.append(f"    last_{number} = {value};")
        for consumer, (cone, timing, condition) in enumerate(consumers(bank["name"])):
            if timing == "ahead":
                lines.append(f"    use_{number}_{consumer} = {condition};")
    for number, macro in enumerate(macros):
        pins = f"{DUT_PATH}.{macro}"
        lines.append(f"    write_a_{number} += int'({pins}.A_MEN & {pins}.A_WEN);")
        lines.append(f"    read_a_{number} += int'({pins}.A_MEN & ~{pins}.A_WEN & {pins}.A_REN);")
        lines.append(f"    write_b_{number} += int'({pins}.B_MEN & {pins}.B_WEN);")
        lines.append(f"    read_b_{number} += int'({pins}.B_MEN & ~{pins}.B_WEN & {pins}.B_REN);")
    for number, gate in enumerate(gates):
        pins = f"{DUT_PATH}.{gate}"
        lines.append(f"    gate_{number} += int'({pins}.enable | {pins}.test_enable);")
    lines.append("    sampled = 1'b1;")
    lines.append("  end")
    lines.append("")

    # Report the counts when the bench finishes
    lines.append("  // Report the counts at the end of the run")
    lines.append("  final begin")
    lines.append('    $display("CYCLES %0d", cycles);')
    for number, bank in enumerate(banks):
        lines.append(f'    $display("BANK {bank["name"]} {bank["bits"]} %0d", changes_{number});')
        for consumer, (cone, timing, condition) in enumerate(consumers(bank["name"])):
            lines.append(f'    $display("IDLE {bank["name"]} {cone} %0d", idle_{number}_{consumer});')
    for number, macro in enumerate(macros):
        lines.append(f'    $display("PORT {macro} A %0d %0d", write_a_{number}, read_a_{number});')
        lines.append(f'    $display("PORT {macro} B %0d %0d", write_b_{number}, read_b_{number});')
    for number, gate in enumerate(gates):
        lines.append(f'    $display("GATE {gate} %0d", gate_{number});')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def consumers(name):
    """Return (cone, timing, expression) for each cone that takes a bank's value."""
    signal = re.sub(r"\[[^\]]*\]$", "", name)
    found = []
    for cone, timing, names in USE.get(name) or USE.get(signal) or []:
        found.append((cone, timing, " & ".join(f"{DUT_PATH}.{item}" for item in names)))
    return found


def reference_cycles(signoff):
    """Return the closing cycle of the bench in sign-off's power run."""
    for name in ("activity/run.log", "activity_run.log"):
        path = os.path.join(signoff, name)
        if os.path.exists(path):
            with open(path) as handle:
                lines = handle.read().splitlines()
            closing = [int(match.group(1)) for match in map(BENCH_CYCLE.match, lines) if match]
            if len(closing) != 1 or "BENCH PASS" not in lines:
                raise Failure(f"{path} has no single closing cycle line and BENCH PASS")
            return closing[0], path
    raise Failure(f"{signoff} has no log of the power run (activity/run.log)")


def build(design, work, files, bench, monitor):
    """Compile the bench, the RTL, the models and the monitor, and return the binary."""
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "2", "--top-module", "bank_duty_top",
               "--Mdir", os.path.join(work, "obj"), "-o", "bench", *bench["files"], *files, CLOCK_GATE_MODEL,
               *SRAM_MODELS, monitor]
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(work, "obj", "bench")
    if result.returncode != 0 or not os.path.exists(binary):
        raise Failure(f"the bench with the monitor does not build, see {work}/build.log")
    say(f"bank_duty: built the bench with the monitor of {design} in {time.time() - start:.0f} s")
    return binary


def run(binary, work, plusargs, limit_seconds):
    """Run the bench, echo its progress, and return its output lines."""
    command = [binary, "+verilator+seed+1", *plusargs]
    lines = []
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(limit_seconds, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("cycle ", "test ", "BENCH")):
                    say("bench: " + line.rstrip())
        finally:
            process.wait()
            timer.cancel()
    if process.returncode != 0:
        raise Failure(f"the run exited with {process.returncode} (stopped after {limit_seconds} s if killed), "
                      f"see {work}/run.log")
    say(f"bank_duty: ran {' '.join(plusargs)} in {time.time() - start:.0f} s")
    return lines


def read_counts(lines, banks, macros, gates, expected_cycles):
    """Check a run's output and return its rows. Any missing, repeated or unread count fails."""
    problems = []
    if "BENCH PASS" not in lines:
        problems.append("the bench did not print BENCH PASS")
    closing = [int(match.group(1)) for match in map(BENCH_CYCLE.match, lines) if match]
    if len(closing) != 1:
        problems.append(f"the bench printed {len(closing)} closing cycle lines, not one")
    elif closing[0] != expected_cycles:
        problems.append(f"the bench closed at cycle {closing[0]}, sign-off's run at {expected_cycles}")

    # Read every line that the monitor printed
    cycles = None
    seen = {}
    for line in lines:
        if not line.startswith(("CYCLES", "BANK", "IDLE", "PORT", "GATE")):
            continue
        for kind, pattern in (("cycles", CYCLES_LINE), ("bank", DUTY_LINE), ("idle", IDLE_LINE),
                              ("port", PORT_LINE), ("gate", GATE_LINE)):
            match = pattern.match(line)
            if match:
                break
        else:
            problems.append(f"unread line: {line}")
            continue
        values = match.groups()
        if kind == "cycles":
            key, counts = ("cycles",), (int(values[0]),)
        elif kind == "bank":
            key, counts = ("bank", values[0]), (int(values[1]), int(values[2]))
        elif kind == "idle":
            key, counts = ("idle", values[0], values[1]), (int(values[2]),)
        elif kind == "port":
            key, counts = ("port", values[0], values[1]), (int(values[2]), int(values[3]))
        else:
            key, counts = ("gate", values[0]), (int(values[1]),)
        if key in seen:
            problems.append(f"{' '.join(key)} reported twice")
        seen[key] = counts

    cycles = seen.pop(("cycles",), (None,))[0]
    if cycles is None:
        problems.append("the monitor printed no CYCLES line")
    elif closing and cycles != closing[0]:
        problems.append(f"the monitor counted {cycles} clock edges, the bench {closing[0]}")

    # Match the counts with the banks, ports and gates of the RTL
    rows = []
    for bank in banks:
        found = seen.pop(("bank", bank["name"]), None)
        if found is None:
            problems.append(f"no count for bank {bank['name']}")
            continue
        bits, changes = found
        if bits != bank["bits"]:
            problems.append(f"bank {bank['name']} reported with {bits} bits, the RTL has {bank['bits']}")
        if changes > (cycles or 0):
            problems.append(f"bank {bank['name']} changes in {changes} cycles, more than the run has")
        rows.append({"kind": "bank", "name": bank["name"], "cone": "", "bits": bits, "count": changes})
        for cone, timing, condition in consumers(bank["name"]):
            idle = seen.pop(("idle", bank["name"], cone), None)
            if idle is None:
                problems.append(f"no count of the changes of {bank['name']} that {cone} leaves unused")
                continue
            if idle[0] > changes:
                problems.append(f"{bank['name']} has more unused changes for {cone} than changes")
            rows.append({"kind": "idle", "name": bank["name"], "cone": cone, "bits": bits, "count": idle[0]})
    for macro in macros:
        for port in ("A", "B"):
            found = seen.pop(("port", macro, port), None)
            if found is None:
                problems.append(f"no count for port {port} of {macro}")
                continue
            rows.append({"kind": "write", "name": f"{macro}.{port}", "cone": "", "bits": "", "count": found[0]})
            rows.append({"kind": "read", "name": f"{macro}.{port}", "cone": "", "bits": "", "count": found[1]})
    for gate in gates:
        found = seen.pop(("gate", gate), None)
        if found is None:
            problems.append(f"no count for clock gate {gate}")
            continue
        rows.append({"kind": "gate", "name": gate, "cone": "", "bits": "", "count": found[0]})
    for key in seen:
        problems.append(f"{' '.join(key)} is not in the RTL")

    if problems:
        raise Failure("\n".join(problems))
    for row in rows:
        row["cycles"] = cycles
    return rows


def write_rows(rows, path):
    """Write the counts as CSV, with the fraction of the run's cycles of each."""
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["kind", "name", "cone", "bits", "count", "cycles", "duty"])
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "duty": f"{row['count'] / row['cycles']:.6f}"})


def fake_output(banks, macros, gates, cycles):
    """Return the output of a clean run with made-up counts, for the self-test."""
    lines = ["test workload seed 1", f"cycle {cycles}: 10 results checked, 10 matched, 0 lost to 0 resets",
             "BENCH PASS", f"CYCLES {cycles}"]
    for number, bank in enumerate(banks):
        lines.append(f"BANK {bank['name']} {bank['bits']} {number}")
        lines += [f"IDLE {bank['name']} {cone} 0" for cone, timing, condition in consumers(bank["name"])]
    lines += [f"PORT {macro} {port} 5 7" for macro in macros for port in ("A", "B")]
    lines += [f"GATE {gate} 9" for gate in gates]
    return lines


def selftest(banks, macros, gates):
    """Check that a clean output passes and that each kind of broken output fails."""
    cycles = 1000
    clean = fake_output(banks, macros, gates, cycles)
    cases = {
        "a bank missing": [line for line in clean if not line.startswith(f"BANK {banks[-1]['name']} ")],
        "a bank twice": clean + [line for line in clean if line.startswith("BANK ")][:1],
        "a memory port missing": [line for line in clean if not line.startswith(f"PORT {macros[-1]} B ")],
        "no BENCH PASS": [line for line in clean if line != "BENCH PASS"],
        "another cycle count": [line.replace(f"cycle {cycles}:", f"cycle {cycles + 1}:") for line in clean],
        "an unused-change count missing": [line for line in clean if not line.startswith("IDLE ")],
        "an unread count line": clean + ["BANK broken"],
    }
    good = True
    try:
        read_counts(clean, banks, macros, gates, cycles)
        say("selftest: a clean output passes")
    except Failure as error:
        say(f"selftest: a clean output FAILS: {error}")
        good = False
    for name, lines in cases.items():
        try:
            read_counts(lines, banks, macros, gates, cycles)
            say(f"selftest: {name} does NOT fail")
            good = False
        except Failure as error:
            say(f"selftest: {name} fails, as expected ({str(error).splitlines()[0]})")
    return good


def main():
    parser = argparse.ArgumentParser(description="Count how often each register bank of the engine loads a new value "
                                                 "over the workload run, and each memory port's accesses.")
    parser.add_argument("signoff", nargs="?", default="build/signoff/hutt_engine_eco",
                        help="sign-off folder whose power run the bench must match")
    parser.add_argument("--design", default="designs/hutt_engine_eco.json")
    parser.add_argument("--work", default="build/lp_breakdown/duty")
    parser.add_argument("--out", default="build/lp_breakdown/bank_duty.csv")
    parser.add_argument("--test", default="+test=workload", help="the bench's run, as in the design's JSON")
    parser.add_argument("--limit", type=int, default=1200, help="seconds that the run may take")
    parser.add_argument("--selftest", action="store_true", help="feed broken run outputs and expect each to fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        # Find the banks in the elaborated RTL
        files, top, bench, macro_modules, period_ns = design_sources(arguments.design)
        tree = elaborate(files, top, arguments.work)
        banks, macros, gates = find_banks(tree, top, design_module_names(files), macro_modules)
        say(f"bank_duty: {len(banks)} banks of {sum(bank['bits'] for bank in banks)} bits, {len(macros)} memories, "
            f"{len(gates)} clock gates in {top}")

        if arguments.selftest:
            good = selftest(banks, macros, gates)
            say(f"bank_duty: selftest {'PASS' if good else 'FAIL'}")
            sys.exit(0 if good else 1)

        # Write the monitor and run the workload with it
        if arguments.test not in bench["plusargs"]:
            raise Failure(f"{arguments.design} has no run {arguments.test}")
        expected, reference = reference_cycles(arguments.signoff)
        say(f"bank_duty: sign-off's run closes at cycle {expected} ({reference})")
        monitor = os.path.join(arguments.work, "bank_duty_monitor.sv")
        with open(monitor, "w") as handle:
            handle.write(monitor_text(banks, macros, gates, arguments.design, bench["top"]))
        binary = build(arguments.design, arguments.work, files, bench, monitor)
        lines = run(binary, arguments.work, arguments.test.split() + [f"+period_ns={period_ns}"], arguments.limit)

        # Check the counts and write them
        rows = read_counts(lines, banks, macros, gates, expected)
        write_rows(rows, arguments.out)
    except Failure as error:
        for line in str(error).splitlines():
            say(f"bank_duty: {line}")
        say("bank_duty: FAIL")
        sys.exit(1)

    cycles = rows[0]["cycles"]
    for row in rows:
        if row["kind"] == "idle":
            say(f"unused {row['name']:36} by {row['cone']:20} {row['count']:8d} of {cycles} cycles")
        elif row["kind"] != "bank":
            say(f"{row['kind']:6} {row['name']:59} {row['count']:8d} of {cycles} cycles")
    say(f"bank_duty: {sum(row['kind'] == 'bank' for row in rows)} banks counted over {cycles} cycles, "
        f"written to {arguments.out}")
    say("bank_duty: PASS")


if __name__ == "__main__":
    main()
